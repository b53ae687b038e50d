  // Mark region properties
  logic prop_started = 1'b0;
  logic prop_armed = 1'b0;

  // Arm after a reset seen past the first edge, where every reset copy agrees
  always_ff @(posedge clk) begin
    prop_started <= 1'b1;
    if (rst_shared && prop_started) begin
      prop_armed <= 1'b1;
    end
  end

  always_comb begin
    if (prop_armed) begin
      for (int e = 0; e < ENGINES; e++) begin
`ifdef PROP_ENGINE
        if (mark_valid[e]) begin
          assert (mark_region[4*e+:2] == 2'(e));
        end
        if (tail_mark_valid[e]) begin
          assert (tail_mark_region[4*e+:2] == 2'(e));
        end
`endif
`ifdef PROP_CONTEXT_MARK
        if (e == `PROP_E && mark_valid[e]) begin
          assert (mark_region[4*e+2+:2] == phase);
        end
`endif
`ifdef PROP_TAIL_PHASE
        if (e == `PROP_E && tail_mark_valid[e]) begin
          assert (tail_mark_region[4*e+2+:2] != phase);
        end
`endif
`ifdef PROP_TAIL_BAD
        if (tail_mark_valid[e]) begin
          assert (tail_mark_region[4*e+2+:2] != phase + 2'd1);
        end
`endif
`ifdef PROP_ENGINE_BAD
        if (mark_valid[e]) begin
          assert (mark_region[4*e+:2] == 2'(e + 1));
        end
`endif
      end
    end
  end
