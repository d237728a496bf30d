module ecmp_ring_node
  import ecmp_pkg::*;
#(
  parameter logic [7:0] NODE_ADDRESS = 8'h10
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_ready,
  input  logic core_rst_n,

  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic [15:0] ring_out_data,

  // towards the update engine
  output logic write_request,
  output logic write_abort,
  output logic [TableCodeWidth-1:0] command_table,
  output logic [WriteAddressWidth-1:0] command_address,
  output logic [WriteDataWidth-1:0] command_data,

  // from the core domain
  input  logic engine_ack,
  input  logic engine_busy,
  input  logic core_ready,
  input  logic [Pipelines-1:0] engine_pending,
  input  logic [Pipelines-1:0] engine_applied
);

  localparam logic [2:0] RegisterTarget = 3'd4;
  localparam logic [2:0] RegisterControl = 3'd5;
  localparam logic [2:0] RegisterStatus = 3'd6;
  localparam logic [2:0] RegisterApplied = 3'd7;

  localparam logic [2:0] StatusDone = 3'd0;
  localparam logic [2:0] StatusBusy = 3'd1;
  localparam logic [2:0] StatusCoreReset = 3'd2;
  localparam logic [2:0] StatusNoRegister = 3'd3;
  localparam logic [2:0] StatusReadOnly = 3'd4;
  localparam logic [2:0] StatusNotBusy = 3'd5;
  localparam logic [2:0] StatusBothControls = 3'd6;

  logic synced_n;
  logic node_rst_n;
  logic ack_seen;
  logic engine_busy_seen;
  logic core_ready_seen;
  logic [Pipelines-1:0] pending_seen;

  logic [2:0] line_valid;
  logic [2:0] line_first;
  logic [2:0][15:0] line_data;

  logic [15:0] command_word;
  logic [15:0] address_word;
  logic [15:0] data_word;
  logic frame;
  logic write;
  logic known;
  logic [2:0] index;
  logic start_bit;
  logic abort_bit;
  logic busy;
  logic [2:0] status;
  logic done;
  logic start;
  logic abort_request;
  logic [15:0] read_value;
  logic [15:0] word_in;
  logic [15:0] word_out;

  logic [WriteDataWidth-1:0] staged_data;
  logic [TableCodeWidth-1:0] staged_table;
  logic [WriteAddressWidth-1:0] staged_address;
  logic finished;
  logic write_open;
  logic busy_last;
  logic [Pipelines-1:0] applied;

  logic core_released;
  logic core_up;
  logic [1:0] core_history;
  logic core_steady;
  logic ack_taken;

  // ring reset
  ecmp_reset_sync u_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_n_sync(synced_n)
  );

  always_ff @(posedge ring_clk) begin
    node_rst_n <= synced_n;
    ring_ready <= synced_n;
  end

  // core domain levels
  ecmp_sync u_ack_sync (
    .clk(ring_clk),
    .d(engine_ack),
    .q(ack_seen)
  );

  ecmp_sync u_busy_sync (
    .clk(ring_clk),
    .d(engine_busy),
    .q(engine_busy_seen)
  );

  ecmp_sync u_ready_sync (
    .clk(ring_clk),
    .d(core_ready),
    .q(core_ready_seen)
  );

  for (genvar s = 0; s < Pipelines; s++) begin : g_pending
    ecmp_sync u_sync (
      .clk(ring_clk),
      .d(engine_pending[s]),
      .q(pending_seen[s])
    );
  end

  // core reset as seen from the ring
  // the synchronizer clears at once on rst_n, so a core reset of any width
  // reaches core_up, whose register takes the asynchronous fall as node_rst_n
  // takes the ring reset's
  ecmp_reset_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(core_rst_n),
    .rst_n_sync(core_released)
  );

  always_ff @(posedge ring_clk) begin
    core_up <= core_released;
    core_history <= {core_history[0], core_up};
  end

  // the engine clears ack and busy three or four clk edges after rst_n falls,
  // so core_up falls no later than ack_seen and busy_seen do. an ack raised
  // before the reset has left ack_seen by the third edge with core_up high
  assign core_steady = core_up & (&core_history);
  assign ack_taken = ack_seen & core_steady;

  // a write stays busy across a core reset until the engine has performed it
  // again after the reset
  assign busy = write_request | ack_seen | engine_busy_seen | (write_open & !core_steady);

  // frame decode, once the data word is at the input
  assign command_word = line_data[1];
  assign address_word = line_data[0];
  assign data_word = ring_in_data;

  assign frame = line_valid[1] & line_first[1]
               & line_valid[0] & !line_first[0]
               & ring_in_valid & !ring_in_first
               & (command_word[7:0] == NODE_ADDRESS) & !command_word[15];
  assign write = command_word[8];
  assign known = (address_word[15:3] == '0);
  assign index = address_word[2:0];
  assign start_bit = data_word[0];
  assign abort_bit = data_word[1];

  // a START is also held back while the abort level is still up, so that the
  // core never sees a stale abort with the new request
  always_comb begin
    status = StatusDone;
    if (!known) begin
      status = StatusNoRegister;
    end else if (write) begin
      case (index)
        RegisterStatus, RegisterApplied: begin
          status = StatusReadOnly;
        end
        RegisterControl: begin
          if (start_bit && abort_bit) begin
            status = StatusBothControls;
          end else if (start_bit && (busy || write_abort)) begin
            status = StatusBusy;
          end else if (start_bit && !core_ready_seen) begin
            status = StatusCoreReset;
          end else if (abort_bit && !busy) begin
            status = StatusNotBusy;
          end
        end
        default: begin
          if (busy) begin
            status = StatusBusy;
          end
        end
      endcase
    end
  end

  assign done = frame & (status == StatusDone);
  assign start = done & write & (index == RegisterControl) & start_bit;
  assign abort_request = done & write & (index == RegisterControl) & abort_bit;

  // register reads
  always_comb begin
    case (index)
      3'd0: read_value = staged_data[15:0];
      3'd1: read_value = staged_data[31:16];
      3'd2: read_value = staged_data[47:32];
      3'd3: read_value = staged_data[63:48];
      RegisterTarget: read_value = {2'b00, staged_table, 3'b000, staged_address};
      RegisterStatus: read_value = {pending_seen, 5'b00000, write_abort, !core_ready_seen, busy};
      RegisterApplied: read_value = {8'h00, applied};
      default: read_value = 16'h0000;
    endcase
  end

  assign word_in = (done && !write) ? read_value : ring_in_data;
  assign word_out = frame ? {1'b1, command_word[14:12], status, command_word[8:0]} : command_word;

  // three-word delay line
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      line_valid <= '0;
      line_first <= '0;
    end else begin
      line_valid <= {line_valid[1:0], ring_in_valid};
      line_first <= {line_first[1:0], ring_in_first};
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data[0] <= word_in;
    line_data[1] <= line_data[0];
    line_data[2] <= word_out;
  end

  assign ring_out_valid = line_valid[2];
  assign ring_out_first = line_first[2];
  assign ring_out_data = line_data[2];

  // staging registers
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      staged_data <= '0;
      staged_table <= '0;
      staged_address <= '0;
    end else if (done && write) begin
      for (int i = 0; i < 4; i++) begin
        if (index == 3'(i)) begin
          staged_data[16*i +: 16] <= data_word;
        end
      end
      if (index == RegisterTarget) begin
        staged_table <= data_word[13:12];
        staged_address <= data_word[8:0];
      end
    end
  end

  // command held for the core, apart from the staging registers so that a
  // ring reset cannot change it while the engine may still be capturing it
  always_ff @(posedge ring_clk) begin
    if (start) begin
      command_table <= staged_table;
      command_address <= staged_address;
      command_data <= staged_data;
    end
  end

  // handshake with the update engine
  // a core reset during the node's own write raises the request again, and
  // only an ack taken with the core steady ends it. an ABORT after that ack
  // finds the write finished and raises nothing, and any abort level left up
  // falls once busy is low
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      write_request <= 1'b0;
      write_abort <= 1'b0;
      finished <= 1'b0;
      write_open <= 1'b0;
      busy_last <= 1'b0;
      applied <= '0;
    end else begin
      write_request <= (write_request | start | (write_open & !core_steady)) & !ack_taken;
      write_abort <= (write_abort | (abort_request & !finished)) & busy & !ack_taken;
      finished <= (finished | ack_taken) & busy & core_steady;
      write_open <= start | (write_open & busy);
      busy_last <= busy;
      if (busy_last && !busy) begin
        applied <= engine_applied;
      end
    end
  end

endmodule
