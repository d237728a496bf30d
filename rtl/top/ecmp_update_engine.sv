module ecmp_update_engine
  import ecmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ring domain, levels and held command
  input  logic write_request,
  input  logic write_abort,
  input  logic [TableCodeWidth-1:0] command_table,
  input  logic [WriteAddressWidth-1:0] command_address,
  input  logic [WriteDataWidth-1:0] command_data,

  // towards the ring domain
  output logic ack,
  output logic busy,
  output logic [Pipelines-1:0] pending,
  output logic [Pipelines-1:0] applied,

  // slice write ports
  output logic [Pipelines-1:0] wr_valid,
  output logic [Pipelines-1:0][TableCodeWidth-1:0] wr_table,
  output logic [Pipelines-1:0][WriteAddressWidth-1:0] wr_addr,
  output logic [Pipelines-1:0][WriteDataWidth-1:0] wr_data,
  output logic [Pipelines-1:0] wr_abort,
  input  logic [Pipelines-1:0] wr_ack,
  input  logic [Pipelines-1:0] wr_applied
);

  logic request_seen;
  logic abort_seen;
  logic abort_last;
  logic capture;
  logic finish;
  logic withdraw;
  logic launch;
  logic abort_pulse;
  logic [TableCodeWidth-1:0] held_table;
  logic [WriteAddressWidth-1:0] held_address;
  logic [WriteDataWidth-1:0] held_data;
  logic [Pipelines-1:0] answered;
  logic [Pipelines-1:0] outcome;

  // ring levels
  ecmp_sync u_request_sync (
    .clk(clk),
    .d(write_request),
    .q(request_seen)
  );

  ecmp_sync u_abort_sync (
    .clk(clk),
    .d(write_abort),
    .q(abort_seen)
  );

  // handshake
  // ack falls only once both ring levels are seen low, so neither can still
  // be up in the ring domain when the node accepts the next START. nothing is
  // captured in reset, so the held command and the applied mask keep their
  // values there
  assign capture = rst_n & request_seen & !busy;
  assign finish = busy & !ack & (pending == '0);
  assign withdraw = ack & !request_seen & !abort_seen;
  assign abort_pulse = abort_seen & !abort_last & (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
      launch <= 1'b0;
      abort_last <= 1'b0;
      pending <= '0;
    end else begin
      busy <= capture | (busy & !withdraw);
      ack <= finish | (ack & !withdraw);
      launch <= capture & !abort_seen;
      abort_last <= abort_seen;
      if (capture) begin
        pending <= {Pipelines{!abort_seen}};
      end else begin
        pending <= pending & ~answered;
      end
    end
  end

  // held command, taken under the synchronized request
  always_ff @(posedge clk) begin
    if (capture) begin
      held_table <= command_table;
      held_address <= command_address;
      held_data <= command_data;
    end
  end

  // applied mask, cleared on capture and changed only while busy
  always_ff @(posedge clk) begin
    for (int s = 0; s < Pipelines; s++) begin
      if (capture) begin
        applied[s] <= 1'b0;
      end else if (pending[s] && answered[s]) begin
        applied[s] <= outcome[s];
      end
    end
  end

  // one register copy per slice, each way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_abort <= '0;
      answered <= '0;
    end else begin
      wr_valid <= {Pipelines{launch}};
      wr_abort <= {Pipelines{abort_pulse}};
      answered <= wr_ack;
    end
  end

  always_ff @(posedge clk) begin
    outcome <= wr_applied;
    for (int s = 0; s < Pipelines; s++) begin
      wr_table[s] <= held_table;
      wr_addr[s] <= held_address;
      wr_data[s] <= held_data;
    end
  end

endmodule
