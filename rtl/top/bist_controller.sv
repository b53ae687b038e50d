// Memory BIST controller

module bist_controller (
    input  logic        clk,
    input  logic        rst,
    input  logic        bist_start,
    input  logic [13:0] fail_flags,
    output logic        bist_active,
    output logic        bist_mode,
    output logic        bist_we,
    output logic        bist_re,
    output logic [7:0]  bist_addr,
    output logic [1:0]  bist_data,
    output logic        bist_done,
    output logic        bist_fail
);

    // Capture the flags 16 cycles after the last command. A command passes two
    // registers to a collar, which takes up to 8 cycles, and a flag may pass two more.
    localparam int FLUSH_CYCLES = 16;
    localparam int DRAIN_CYCLES = 4;

    typedef enum logic [1:0] {
        IDLE,
        MARCH,
        FLUSH,
        DRAIN
    } state_t;

    state_t      state_q;
    logic        start_sync;
    logic        start_prev_q;
    logic        start;
    logic [2:0]  element_q;
    logic        second_op_q;
    logic        checkerboard_q;
    logic [7:0]  address_q;
    logic [4:0]  count_q;
    logic        active_q;
    logic        mode_q;
    logic        we_q;
    logic        re_q;
    logic        value_q;
    logic        done_q;
    logic        fail_q;

    logic        single_op;
    logic        descending;
    logic        last_op;
    logic        last_address;
    logic        last_element;
    logic        march_end;
    logic [2:0]  element_next;
    logic        second_op_next;
    logic        checkerboard_next;
    logic [7:0]  address_next;
    logic        write_next;
    logic        value_next;

    // Detect the rising edge of bist_start
    sync_2ff u_start_sync (
        .clk (clk),
        .d   (bist_start),
        .q   (start_sync)
    );

    always_ff @(posedge clk) begin
        start_prev_q <= start_sync;
    end

    assign start = start_sync & ~start_prev_q & (state_q == IDLE);

    // Decode the March C- element
    assign single_op = (element_q == 3'd0) | (element_q == 3'd5);
    assign descending = (element_q == 3'd3) | (element_q == 3'd4);
    assign last_op = single_op | second_op_q;
    assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
    assign last_element = element_q == 3'd5;
    assign march_end = last_op & last_address & last_element & ~checkerboard_q;

    // Step to the next operation, address, element and background
    always_comb begin
        element_next = element_q;
        second_op_next = 1'b0;
        checkerboard_next = checkerboard_q;
        address_next = address_q;
        if (start) begin
            element_next = 3'd0;
            checkerboard_next = 1'b1;
            address_next = 8'd0;
        end else if (!last_op) begin
            second_op_next = 1'b1;
        end else if (!last_address) begin
            address_next = descending ? address_q - 8'd1 : address_q + 8'd1;
        end else if (!last_element) begin
            element_next = element_q + 3'd1;
            address_next = ((element_q == 3'd2) | (element_q == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
            element_next = 3'd0;
            checkerboard_next = 1'b0;
            address_next = 8'd0;
        end
    end

    // Derive the command of the next step
    assign write_next = (element_next == 3'd0) | second_op_next;
    assign value_next = ((element_next == 3'd1) | (element_next == 3'd3)) ? second_op_next
                      : ((element_next == 3'd2) | (element_next == 3'd4)) ? ~second_op_next
                      : 1'b0;

    // Run the sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= IDLE;
            element_q <= 3'd0;
            second_op_q <= 1'b0;
            checkerboard_q <= 1'b0;
            address_q <= 8'd0;
            count_q <= 5'd0;
            active_q <= 1'b0;
            mode_q <= 1'b0;
            we_q <= 1'b0;
            re_q <= 1'b0;
            value_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= MARCH;
                        active_q <= 1'b1;
                        mode_q <= 1'b1;
                        done_q <= 1'b0;
                        fail_q <= 1'b0;
                    end
                end
                MARCH: begin
                    if (march_end) begin
                        state_q <= FLUSH;
                        count_q <= 5'd0;
                    end
                end
                FLUSH: begin
                    count_q <= count_q + 5'd1;
                    if (count_q == 5'(FLUSH_CYCLES - 1)) begin
                        state_q <= DRAIN;
                        count_q <= 5'd0;
                        mode_q <= 1'b0;
                        fail_q <= |fail_flags;
                    end
                end
                default: begin
                    count_q <= count_q + 5'd1;
                    if (count_q == 5'(DRAIN_CYCLES - 1)) begin
                        state_q <= IDLE;
                        active_q <= 1'b0;
                        done_q <= 1'b1;
                    end
                end
            endcase

            // Issue one command per cycle while marching
            if (start || (state_q == MARCH && !march_end)) begin
                element_q <= element_next;
                second_op_q <= second_op_next;
                checkerboard_q <= checkerboard_next;
                address_q <= address_next;
                we_q <= write_next;
                re_q <= ~write_next;
                value_q <= value_next;
            end else begin
                we_q <= 1'b0;
                re_q <= 1'b0;
            end
        end
    end

    assign bist_active = active_q;
    assign bist_mode = mode_q;
    assign bist_we = we_q;
    assign bist_re = re_q;
    assign bist_addr = address_q;
    assign bist_data = {checkerboard_q, value_q};
    assign bist_done = done_q;
    assign bist_fail = fail_q;

endmodule
