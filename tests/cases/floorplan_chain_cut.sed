# the first scan input (SI) in the nets section loses its net, which cuts a chain
/^NETS /,/^END NETS/{
  / SI )/{
    s/ ( [^ ]* SI )//
    :rest
    n
    b rest
  }
}
