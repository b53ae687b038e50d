// Sign delay line

module sign_delay (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_mode,
    input  logic        data_beat,
    input  logic        last_beat,
    input  logic [15:0] sign,
    output logic        delayed_data,
    output logic        delayed_last,
    output logic [15:0] delayed_sign,
    input  logic        bist_mode,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic [1:0]  bist_data,
    output logic [1:0]  bist_fail
);

    // A beat written into the line comes out DELAY cycles later. The row path
    // takes 9 cycles and each frame of 4 cycles between write and read adds 4.
    localparam int DELAY = 537;
    localparam int FRAMES = (DELAY - 9) / 4;

    logic [17:0]  entry_q;
    logic [1:0]   phase_q;
    logic [7:0]   frame_q;
    logic [71:0]  write_row_q;
    logic [71:0]  read_row_q;
    logic [9:0]   fill_q;
    logic         ready;
    logic [17:0]  delayed_q;

    logic         write;
    logic         read;
    logic [7:0]   address;
    logic [63:0]  read_data0;
    logic [63:0]  read_data1;
    logic [17:0]  read_entry;

    // Register the beat with its markers
    always_ff @(posedge clk) begin
        entry_q <= {last_beat, data_beat, sign};
    end

    // Step the frame phase and the row counter
    always_ff @(posedge clk) begin
        if (rst) begin
            phase_q <= 2'd0;
            frame_q <= 8'd0;
        end else begin
            phase_q <= phase_q + 2'd1;
            if (phase_q == 2'd3)
                frame_q <= frame_q + 8'd1;
        end
    end

    // Collect four beats into one row
    always_ff @(posedge clk) begin
        case (phase_q)
            2'd0: write_row_q[17:0] <= entry_q;
            2'd1: write_row_q[35:18] <= entry_q;
            2'd2: write_row_q[53:36] <= entry_q;
            default: write_row_q[71:54] <= entry_q;
        endcase
    end

    // Write in phase 0 and read the row FRAMES back in phase 2
    assign write = (phase_q == 2'd0);
    assign read = (phase_q == 2'd2);
    assign address = write ? frame_q : frame_q - 8'(FRAMES);

    sram_sign u_sign0 (
        .clk       (clk),
        .test_mode (test_mode),
        .en        (write | read),
        .we        (write),
        .addr      (address),
        .wr_data   ({28'd0, write_row_q[35:0]}),
        .rd_data   (read_data0),
        .bist_mode (bist_mode),
        .bist_we   (bist_we),
        .bist_re   (bist_re),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_fail (bist_fail[0])
    );

    sram_sign u_sign1 (
        .clk       (clk),
        .test_mode (test_mode),
        .en        (write | read),
        .we        (write),
        .addr      (address),
        .wr_data   ({28'd0, write_row_q[71:36]}),
        .rd_data   (read_data1),
        .bist_mode (bist_mode),
        .bist_we   (bist_we),
        .bist_re   (bist_re),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_fail (bist_fail[1])
    );

    // Register the row in phase 3
    always_ff @(posedge clk) begin
        if (phase_q == 2'd3)
            read_row_q <= {read_data1[35:0], read_data0[35:0]};
    end

    // Count the cycles of writes since reset
    // Rows are never cleared, so every marker read before a full delay of
    // writes is masked. This also keeps unknown rows off the markers in a
    // four-state simulation.
    always_ff @(posedge clk) begin
        if (rst)
            fill_q <= 10'd0;
        else if (!ready)
            fill_q <= fill_q + 10'd1;
    end

    assign ready = (fill_q == 10'(DELAY - 1));

    // Hand out one beat per cycle
    always_comb begin
        case (phase_q)
            2'd0: read_entry = read_row_q[17:0];
            2'd1: read_entry = read_row_q[35:18];
            2'd2: read_entry = read_row_q[53:36];
            default: read_entry = read_row_q[71:54];
        endcase
    end

    always_ff @(posedge clk) begin
        delayed_q <= {read_entry[17:16] & {2{ready}}, read_entry[15:0]};
    end

    assign delayed_last = delayed_q[17];
    assign delayed_data = delayed_q[16];
    assign delayed_sign = delayed_q[15:0];

endmodule
