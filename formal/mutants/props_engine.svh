  // Engine properties
  logic prop_started = 1'b0;
  logic prop_armed = 1'b0;
  logic prop_in_flight;

  // Arm after a reset seen past the first edge, where every reset copy agrees
  always_ff @(posedge clk) begin
    prop_started <= 1'b1;
    if (rst && prop_started) begin
      prop_armed <= 1'b1;
    end
  end

  // Model the flag of context 0 as mutant 93 computes it
  always_ff @(posedge clk) begin
    if (rst) begin
      prop_in_flight <= 1'b0;
    end else begin
      prop_in_flight <= ~((phase == 2'd0 && start) ? 1'b0 :
                          (fetch_return && fetch_return_context == 2'd0) ? 1'b0 :
                          (prop_in_flight | (fetch_grant && fetch_grant_context == 2'd0)));
    end
  end

  always_comb begin
    if (prop_armed) begin
`ifdef PROP_FETCH
      assert (prop_in_flight == (label_in_flight[0] ^ phase[0]));
      if (fetch_grant_context == 2'd0) begin
        assert (prop_in_flight == label_in_flight[0]);
      end
`endif
`ifdef PROP_STAGE3
      if (s3_r_valid) begin
        assert (s3_region[3:2] == phase + 2'd1);
      end
`endif
`ifdef PROP_STAGE3_ASSUME
      if (s3_r_valid) begin
        assume (s3_region[3:2] == phase + 2'd1);
      end
`endif
`ifdef PROP_FETCH_BAD
      if (fetch_grant_context == 2'd1) begin
        assert (prop_in_flight == label_in_flight[0]);
      end
`endif
    end
  end
