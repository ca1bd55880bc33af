`timescale 1ns/1ps

module idle_tb;

  // PINS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         src_valid = 0;
  logic         src_ready;
  logic         src_last = 0;
  logic [63:0]  src_data = 0;
  logic         win_valid = 0;
  logic         win_ready;
  logic         win_last = 0;
  logic [127:0] win_data = 0;
  logic         patch_valid = 0;
  logic         patch_ready;
  logic         patch_last = 0;
  logic [63:0]  patch_data = 0;
  logic         fmv_valid = 0;
  logic         fmv_ready;
  logic [39:0]  fmv_data = 0;
  logic         res_valid;
  logic         res_ready = 1;
  logic [63:0]  res_data;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // The fill address is held at zero, at whatever width the netlist has.
  forktail dut (.*, .win_addr('0));

  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;               // minimum low time of either reset
  localparam int  IDLE_CYCLES = 2000;
  localparam int  DUMPED_CYCLES = 1000;

  real   period_ns = 1.0;
  string vcd_file = "idle.vcd";
  int    failures = 0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // IDLE OUTPUTS
  // Every ready is high and known, with no result offered and no acknowledge.
  task automatic check_outputs(string when);
    if ($isunknown({src_ready, win_ready, patch_ready, fmv_ready, res_valid, reg_ack})) begin
      failures++;
      $display("idle_tb: FAIL, a handshake output is unknown %s", when);
    end
    if (res_valid !== 1'b0 || reg_ack !== 1'b0) begin
      failures++;
      $display("idle_tb: FAIL, res_valid %b and reg_ack %b %s", res_valid, reg_ack, when);
    end
    if ({src_ready, win_ready, patch_ready, fmv_ready} !== 4'b1111) begin
      failures++;
      $display("idle_tb: FAIL, ready outputs %b (src, win, patch, fmv) %s", {src_ready, win_ready, patch_ready, fmv_ready},
               when);
    end
  endtask

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));

    // RESET
    // Both resets are released together after the minimum length, between two rising edges of clk and of reg_clk.
    #(RESET_NS + period_ns / 4.0);
    rst_n = 1;
    reg_rst_n = 1;

    // IDLE
    repeat (IDLE_CYCLES - DUMPED_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    check_outputs("before the dump");

    // Only the module's own nets are dumped, which are the netlist's nets and ports.
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    repeat (DUMPED_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    $dumpflush;
    check_outputs("at the end");

    if (failures == 0) begin
      $display("idle_tb: PASS, %0d idle cycles at %0.3f ns after a %0.1f ns reset, the last %0d dumped to %s", IDLE_CYCLES,
               period_ns, RESET_NS, DUMPED_CYCLES, vcd_file);
      $finish;
    end
    $fatal(1, "idle_tb: FAIL, %0d failures", failures);
  end

endmodule
