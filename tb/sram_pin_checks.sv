// SRAM pin checks

// Follow each BIST run through the accesses at one SRAM's pins
module sram_bist_order #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46,
  parameter int ADDR_WIDTH = 5
) (
  input logic                  clk,
  input logic                  bist_mode,
  input logic                  write,
  input logic [ADDR_WIDTH-1:0] write_address,
  input logic [WIDTH-1:0]      write_data,
  input logic                  read,
  input logic [ADDR_WIDTH-1:0] read_address
);
  localparam int RUN_ACCESSES = 20 * DEPTH;

  int  operation = 0;
  int  runs = 0;
  int  accesses = 0;
  int  errors = 0;
  bit  active = 0;
  string place;

  initial place = $sformatf("%m");

  function automatic void report(string message);
    errors++;
    if (errors <= 5)
      $display("[%0t] %s: %s", $time, place, message);
  endfunction

  // Operation n of a run: March C- on a checkerboard, then on a solid background
  function automatic void expected(int n, output bit is_write, output int address, output logic [WIDTH-1:0] data);
    int position;
    int element;
    int offset;
    bit checkerboard;
    bit polarity;
    checkerboard = n < 10 * DEPTH;
    position = n % (10 * DEPTH);
    if (position < DEPTH) begin
      element = 0;
      offset = position;
    end else if (position < 9 * DEPTH) begin
      element = 1 + (position - DEPTH) / (2 * DEPTH);
      offset = (position - DEPTH) % (2 * DEPTH);
    end else begin
      element = 5;
      offset = position - 9 * DEPTH;
    end

    // Single-operation elements step the address on every access
    case (element)
      0: begin is_write = 1; polarity = 0; address = offset; end
      5: begin is_write = 0; polarity = 0; address = offset; end
      default: begin
        is_write = offset[0];
        polarity = (element == 1 || element == 3) ? offset[0] : !offset[0];
        address = element < 3 ? offset / 2 : DEPTH - 1 - offset / 2;
      end
    endcase
    for (int i = 0; i < WIDTH; i++)
      data[i] = polarity ^ (checkerboard & ((i + address) % 2 == 1));
  endfunction

  // Compare every access while the collars own the SRAM
  always @(posedge clk) begin
    bit is_write;
    int address;
    logic [WIDTH-1:0] data;
    if (bist_mode === 1'b1) begin
      if (!active) begin
        active = 1;
        operation = 0;
      end
      if (write === 1'b1 && read === 1'b1)
        report("write and read in one BIST cycle");
      else if (write === 1'b1 || read === 1'b1) begin
        if (operation >= RUN_ACCESSES)
          report($sformatf("access %0d beyond the %0d of a run", operation, RUN_ACCESSES));
        else begin
          expected(operation, is_write, address, data);
          if (write !== is_write)
            report($sformatf("access %0d is a %s, expected a %s", operation, write ? "write" : "read", is_write ? "write" : "read"));
          else if (is_write && (int'(write_address) != address || write_data !== data))
            report($sformatf("access %0d writes %h at %0d, expected %h at %0d", operation, write_data, write_address, data, address));
          else if (!is_write && int'(read_address) != address)
            report($sformatf("access %0d reads %0d, expected %0d", operation, read_address, address));
        end
        operation++;
        accesses++;
      end
    end else if (active) begin
      active = 0;
      runs++;
      if (operation != RUN_ACCESSES)
        report($sformatf("BIST mode ended after %0d of %0d accesses", operation, RUN_ACCESSES));
    end
  end

  final begin
    if (errors == 0)
      $display("SRAM ORDER PASS %m: %0d runs, %0d accesses", runs, accesses);
    else
      $display("SRAM ORDER FAIL %m: %0d runs, %0d accesses, %0d errors", runs, accesses, errors);
  end
endmodule

// Compare every profile write and the final contents with the testbench's mirror
module sram_table_contents (
  input logic        clk,
  input logic        bist_mode,
  input logic        write,
  input logic [4:0]  write_address,
  input logic [45:0] write_data
);
  int writes = 0;
  int reserved = 0;
  int errors = 0;
  int compared;
  string place;

  initial place = $sformatf("%m");

  function automatic void report(string message);
    errors++;
    if (errors <= 5)
      $display("[%0t] %s: %s", $time, place, message);
  endfunction

  // Take the functional writes in packet order
  always @(posedge clk) begin
    if (bist_mode !== 1'b1 && write === 1'b1) begin
      if (writes >= firn_ddm_tb.bench.table_writes.size())
        report($sformatf("write %0d of %012h at %0d, beyond the profile writes sent", writes, write_data, write_address));
      else if ({write_address, write_data} !== firn_ddm_tb.bench.table_writes[writes])
        report($sformatf("write %0d of %012h at %0d, expected %012h at %0d", writes, write_data, write_address,
                         firn_ddm_tb.bench.table_writes[writes][45:0], firn_ddm_tb.bench.table_writes[writes][50:46]));
      if (write_data[45:40] != 0)
        reserved++;
      writes++;
    end
  end

  final begin
    if (writes != firn_ddm_tb.bench.table_writes.size())
      report($sformatf("%0d writes for %0d profile writes sent", writes, firn_ddm_tb.bench.table_writes.size()));

    // Read back every known entry
    compared = 0;
    for (int i = 0; i < 32; i++) begin
      if (firn_ddm_tb.bench.table_known[i]) begin
        compared++;
        if (u_macro.mem[i] !== firn_ddm_tb.bench.table_word[i])
          report($sformatf("entry %0d holds %012h, expected %012h", i, u_macro.mem[i], firn_ddm_tb.bench.table_word[i]));
      end
    end
    if (errors == 0)
      $display("TABLE CONTENTS PASS %m: %0d writes (%0d with reserved bits set), %0d entries at the end", writes, reserved, compared);
    else
      $display("TABLE CONTENTS FAIL %m: %0d writes, %0d entries at the end, %0d errors", writes, compared, errors);
  end
endmodule

bind sram_blockq sram_bist_order #(128, 64, 7) u_bist_order (
  clk, bist_mode, mem_wen, mem_waddr, mem_wdata, mem_ren, mem_raddr
);

bind sram_table sram_bist_order #(32, 46, 5) u_bist_order (
  clk, bist_mode, mem_wen, mem_waddr, mem_wdata, mem_ren, mem_raddr
);

bind sram_outq sram_bist_order #(64, 64, 6) u_bist_order (
  clk, bist_mode, mem_wen, mem_waddr, mem_wdata, mem_ren, mem_raddr
);

// The sign SRAM has one port, which takes the write address on a write
bind sram_sign sram_bist_order #(256, 64, 8) u_bist_order (
  clk, bist_mode, mem_wen, mem_waddr, mem_wdata, mem_ren & ~mem_wen, mem_raddr
);

bind sram_table sram_table_contents u_table_contents (clk, bist_mode, mem_wen, mem_waddr, mem_wdata);
