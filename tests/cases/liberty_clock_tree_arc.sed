# Sets the falling-edge minimum clock-tree arc of clk to 0.5 ns, far below
# the flat timing, for make check-liberty-case
/pin("clk")/,/^    }/{
  /timing_type : min_clock_tree_path;/,/^      }/{
    /cell_fall/,/values/s/values("[-0-9.]*")/values("0.50000")/
  }
}
