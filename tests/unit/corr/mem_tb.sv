// Testbench of the snapshot and phase memories and the SRAM wrapper.
module mem_tb #(
  parameter int TAPS = 32
);

  localparam int MACROS = TAPS / 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // SNAPSHOT MEMORY
  logic               snap_wr_en = 1'b0;
  logic [8:0]         snap_wr_addr = '0;
  logic [TAPS*16-1:0] snap_wr_data = '0;
  logic               snap_rd_en = 1'b0;
  logic [2:0]         snap_rd_macro = '0;
  logic [8:0]         snap_rd_addr = '0;
  logic [63:0]        snap_rd_data;

  trk_snap_mem #(.TAPS(TAPS)) u_snap_mem (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wr_en    (snap_wr_en),
    .wr_addr  (snap_wr_addr),
    .wr_data  (snap_wr_data),
    .rd_en    (snap_rd_en),
    .rd_macro (snap_rd_macro),
    .rd_addr  (snap_rd_addr),
    .rd_data  (snap_rd_data)
  );

  // PHASE MEMORY
  logic        phase_wr_en = 1'b0;
  logic [7:0]  phase_wr_addr = '0;
  logic [15:0] phase_wr_data = '0;
  logic        phase_rd_en = 1'b0;
  logic [7:0]  phase_rd_addr = '0;
  logic [15:0] phase_rd_data;

  trk_phase_mem u_phase_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .wr_en   (phase_wr_en),
    .wr_addr (phase_wr_addr),
    .wr_data (phase_wr_data),
    .rd_en   (phase_rd_en),
    .rd_addr (phase_rd_addr),
    .rd_data (phase_rd_data)
  );

  // LONE WRAPPER FOR A WRITE AND A READ THAT MEET
  logic        wrap_write = 1'b0;
  logic        wrap_read = 1'b0;
  logic [8:0]  wrap_addr = '0;
  logic [63:0] wrap_wdata = '0;
  logic [63:0] wrap_rdata;

  trk_sram_512x64 u_wrap (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .write_en (wrap_write),
    .read_en  (wrap_read),
    .addr     (wrap_addr),
    .wdata    (wrap_wdata),
    .rdata    (wrap_rdata)
  );

  // PATTERNS
  function automatic logic [63:0] snap_word(int macro, int addr);
    return {16'(macro * 977 + addr), 16'(addr * 31 + 7), 16'(macro), 16'(addr ^ 16'h5a5a)};
  endfunction

  function automatic logic [15:0] phase_word(int addr);
    return 16'(addr * 40503 + 12345);
  endfunction

  int errors = 0;

  // IDLE PINS
  // Address and data pins hold in a cycle that neither reads nor writes the
  // macro, since their flops are clocked only for an access.
  for (genvar m = 0; m < MACROS; m++) begin : idle_check
    logic [8:0]  last_addr;
    logic [63:0] last_din;
    logic        idle;

    always @(negedge clk) begin
      idle = !snap_wr_en && !(snap_rd_en && snap_rd_macro == 3'(m));
      #1;
      if (rst_n && idle && {u_snap_mem.u_snap[m].u_sram.u_macro.A_ADDR, u_snap_mem.u_snap[m].u_sram.u_macro.A_DIN}
                           !== {last_addr, last_din}) begin
        $display("FAIL snapshot macro %0d address or data pins changed while idle", m);
        errors++;
      end
      last_addr = u_snap_mem.u_snap[m].u_sram.u_macro.A_ADDR;
      last_din  = u_snap_mem.u_snap[m].u_sram.u_macro.A_DIN;
    end
  end

  always @(negedge clk) begin
    logic [7:0]  last_addr;
    logic [15:0] last_din;
    logic        idle;
    idle = !phase_wr_en && !phase_rd_en;
    #1;
    if (rst_n && idle && {u_phase_mem.u_sram.u_macro.A_ADDR, u_phase_mem.u_sram.u_macro.A_DIN}
                         !== {last_addr, last_din}) begin
      $display("FAIL phase macro address or data pins changed while idle");
      errors++;
    end
    last_addr = u_phase_mem.u_sram.u_macro.A_ADDR;
    last_din  = u_phase_mem.u_sram.u_macro.A_DIN;
  end

  // MACRO ENABLES
  // Each macro must be enabled in exactly the cycles that read or write it,
  // since an enable held on costs power that no read data shows. The pins are
  // launched on the falling edge from the requests of that cycle.
  for (genvar m = 0; m < MACROS; m++) begin : enable_check
    logic write_expected;
    logic read_expected;

    always @(negedge clk) begin
      write_expected = snap_wr_en;
      read_expected  = snap_rd_en && !snap_wr_en && snap_rd_macro == 3'(m);
      #1;
      if (rst_n && {u_snap_mem.u_snap[m].u_sram.u_macro.A_MEN,
                    u_snap_mem.u_snap[m].u_sram.u_macro.A_WEN,
                    u_snap_mem.u_snap[m].u_sram.u_macro.A_REN}
                   !== {write_expected | read_expected, write_expected, read_expected}) begin
        $display("FAIL snapshot macro %0d enables MEN %b WEN %b REN %b, expected %b %b %b", m,
                 u_snap_mem.u_snap[m].u_sram.u_macro.A_MEN, u_snap_mem.u_snap[m].u_sram.u_macro.A_WEN,
                 u_snap_mem.u_snap[m].u_sram.u_macro.A_REN,
                 write_expected | read_expected, write_expected, read_expected);
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    logic write_expected;
    logic read_expected;
    write_expected = phase_wr_en;
    read_expected  = phase_rd_en && !phase_wr_en;
    #1;
    if (rst_n && {u_phase_mem.u_sram.u_macro.A_MEN, u_phase_mem.u_sram.u_macro.A_WEN,
                  u_phase_mem.u_sram.u_macro.A_REN}
                 !== {write_expected | read_expected, write_expected, read_expected}) begin
      $display("FAIL phase macro enables MEN %b WEN %b REN %b, expected %b %b %b",
               u_phase_mem.u_sram.u_macro.A_MEN, u_phase_mem.u_sram.u_macro.A_WEN,
               u_phase_mem.u_sram.u_macro.A_REN,
               write_expected | read_expected, write_expected, read_expected);
      errors++;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // fill both memories
    for (int a = 0; a < 512; a++) begin
      snap_wr_en   = 1'b1;
      snap_wr_addr = 9'(a);
      for (int m = 0; m < MACROS; m++) begin
        snap_wr_data[64*m +: 64] = snap_word(m, a);
      end
      phase_wr_en   = a < 256;
      phase_wr_addr = 8'(a);
      phase_wr_data = phase_word(a);
      step();
    end
    snap_wr_en  = 1'b0;
    phase_wr_en = 1'b0;

    // idle cycles with moving addresses and data
    for (int c = 0; c < 40; c++) begin
      snap_wr_addr  = 9'(c * 83);
      snap_rd_addr  = 9'(c * 29);
      snap_wr_data  = {(TAPS / 2){32'(c * 2654435761)}};
      phase_wr_addr = 8'(c * 53);
      phase_rd_addr = 8'(c * 17);
      phase_wr_data = 16'(c * 40503);
      step();
    end

    // back-to-back reads, data in the second cycle after the request
    for (int r = 0; r < 300; r++) begin
      int macro;
      int addr;
      macro = (r * 5) % MACROS;
      addr  = (r * 37) % 512;
      snap_rd_en    = 1'b1;
      snap_rd_macro = 3'(macro);
      snap_rd_addr  = 9'(addr);
      phase_rd_en   = 1'b1;
      phase_rd_addr = 8'(addr);
      step();
      snap_rd_en  = 1'b0;
      phase_rd_en = 1'b0;
      step();
      if (snap_rd_data !== snap_word(macro, addr)) begin
        $display("FAIL snapshot macro %0d word %0d: %h, expected %h", macro, addr, snap_rd_data, snap_word(macro, addr));
        errors++;
      end
      if (phase_rd_data !== phase_word(addr % 256)) begin
        $display("FAIL phase word %0d: %h, expected %h", addr % 256, phase_rd_data, phase_word(addr % 256));
        errors++;
      end
    end

    // read data hold until the next read
    repeat (5) step();
    if (phase_rd_data !== phase_word((299 * 37 % 512) % 256)) begin
      $display("FAIL phase read data changed without a read");
      errors++;
    end

    // a write and a read that meet: the write wins, read data stay
    wrap_write = 1'b1;
    wrap_addr  = 9'd100;
    wrap_wdata = 64'h1111_2222_3333_4444;
    step();
    wrap_write = 1'b0;
    wrap_read  = 1'b1;
    step();
    wrap_read = 1'b0;
    step();
    if (wrap_rdata !== 64'h1111_2222_3333_4444) begin
      $display("FAIL wrapper read before the meeting: %h", wrap_rdata);
      errors++;
    end
    wrap_write = 1'b1;
    wrap_read  = 1'b1;
    wrap_wdata = 64'h5555_6666_7777_8888;
    step();
    wrap_write = 1'b0;
    wrap_read  = 1'b0;
    repeat (2) step();
    if (wrap_rdata !== 64'h1111_2222_3333_4444) begin
      $display("FAIL wrapper captured data in a meeting: %h", wrap_rdata);
      errors++;
    end
    wrap_read = 1'b1;
    step();
    wrap_read = 1'b0;
    step();
    if (wrap_rdata !== 64'h5555_6666_7777_8888) begin
      $display("FAIL wrapper lost the write of a meeting: %h", wrap_rdata);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS memories at %0d taps", TAPS);
    end else begin
      $display("FAIL memories at %0d taps: %0d errors", TAPS, errors);
    end
    $finish;
  end

endmodule
