`timescale 1ns/1ps

module scan_shift_tb;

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
  logic         res_ready = 0;
  logic [63:0]  res_data;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // The fill address is held at zero, at whatever width the netlist has.
  forktail dut (.*, .win_addr('0));

  localparam int        CHAINS = $bits(scan_in);
  localparam int        PERIOD_NS = 10;
  localparam realtime   PERIOD = PERIOD_NS * 1ns;
  localparam int        MARGIN = 64;
  localparam bit [15:0] MARKER = 16'hFF00;       // heads each pattern, easy to find in a waveform

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  bit expected_inverts [CHAINS];
  int scan_flops;
  int longest;

  // STREAMS
  bit   pattern [CHAINS][$];
  logic captured [CHAINS][$];
  int   pattern_length;
  int   cycles;

  // RESULTS
  int failures = 0;
  int shifted = 0;
  bit arrived = 1;

  function automatic string polarity(bit inverts);
    return inverts ? "inverting" : "true";
  endfunction

  function automatic bit arrives(int chain, int delay, bit inverts);
    for (int i = 0; i < pattern_length; i++) begin
      if (captured[chain][i + delay] !== (pattern[chain][i] ^ inverts)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int differences(int chain, int delay, bit inverts);
    int count = 0;
    for (int i = 0; i < pattern_length; i++) begin
      count += captured[chain][i + delay] !== (pattern[chain][i] ^ inverts);
    end
    return count;
  endfunction

  initial begin
    // CHAINS OF THE NETLIST
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("inverts%0d=%%d", chain), expected_inverts[chain])) begin
        $fatal(1, "scan_shift: no expected length or polarity for chain %0d", chain);
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "scan_shift: no scan flop count");
    end

    // PATTERNS
    // Every chain gets a stream of its own, so that two crossed chains cannot pass.
    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < cycles; i++) begin
        pattern[chain].push_back(i < $bits(MARKER) ? MARKER[$bits(MARKER) - 1 - i] : 1'($urandom));
      end
    end

    // SHIFT
    // Resets stay asserted: they are synchronous, so the shift path ignores them, and the functional logic stays quiet.
    // Inputs change and outputs are sampled in the low phase, a quarter period from either edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4);
      clk = 1;
      reg_clk = 1;
      #(PERIOD / 2);
      clk = 0;
      reg_clk = 0;
      #(PERIOD / 4);
    end

    // CHECK
    // Each chain's whole pattern must come out intact at one delay, and that delay must be the netlist's length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = expected_length[chain];
      automatic int found = -1;
      automatic bit found_inverts = 0;

      for (int delay = 0; delay + pattern_length <= cycles && found < 0; delay++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          if (arrives(chain, delay, flip)) begin
            found = delay;
            found_inverts = flip;
          end
        end
      end
      if (found < 0) begin
        arrived = 0;
        failures++;
        $display("scan_shift: chain %0d: FAIL, the pattern never came out whole", chain);
        if (length >= 0) begin
          $display("scan_shift: chain %0d: %0d of %0d bits differ after the netlist's %0d shift cycles", chain,
                   differences(chain, length, expected_inverts[chain]), pattern_length, length);
        end
        continue;
      end
      shifted += found;
      if (length < 0) begin
        failures++;
        $display("scan_shift: chain %0d: FAIL, %0d shift cycles, %s, but the netlist's chain is broken", chain, found,
                 polarity(found_inverts));
      end else if (found != length || found_inverts != expected_inverts[chain]) begin
        failures++;
        $display("scan_shift: chain %0d: FAIL, %0d shift cycles, %s, where the netlist's chain gives %0d, %s", chain,
                 found, polarity(found_inverts), length, polarity(expected_inverts[chain]));
      end else begin
        $display("scan_shift: chain %0d: %0d shift cycles, %s, pass", chain, found, polarity(found_inverts));
      end
    end

    // A flop that the stitching missed shifts nothing, so together the chains must hold every scan flop.
    if (arrived && shifted != scan_flops) begin
      failures++;
      $display("scan_shift: FAIL, the chains shift %0d bits and the netlist has %0d scan flops", shifted, scan_flops);
    end

    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d scan flops, %0d cycles at %0d ns", CHAINS, shifted, cycles,
               PERIOD_NS);
      $finish;
    end
    $display("scan_shift: FAIL");
    $fatal(1, "scan_shift: %0d failures", failures);
  end

endmodule
