// Scan shift through all eighteen chains of the netlist in test mode.
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real SHIFT_PERIOD = 40.0;            // both clocks at 25 MHz, rising edges aligned
  localparam int RESET_CYCLES = 4;

  // The pattern is longer than the longest chain, so every flop of every chain holds pattern bits
  // before the comparison ends.
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[i]) begin
      longest = CHAIN_LENGTH[i] > longest ? CHAIN_LENGTH[i] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PATTERN_LENGTH = LONGEST + 64;
  localparam int SHIFT_CYCLES = LONGEST + PATTERN_LENGTH;

  // DESIGN PORTS
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [63:0]  obj_tdata;
  logic         obj_tvalid;
  logic         obj_tready;
  logic         obj_tlast;
  logic         obj_tuser;
  logic [127:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic         pix_tuser;
  logic [255:0] bus_in_data;
  logic         bus_in_valid;
  logic [255:0] bus_out_data;
  logic         bus_out_valid;
  logic [11:0]  reg_awaddr;
  logic         reg_awvalid;
  logic         reg_awready;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic         reg_wvalid;
  logic         reg_wready;
  logic [1:0]   reg_bresp;
  logic         reg_bvalid;
  logic         reg_bready;
  logic [11:0]  reg_araddr;
  logic         reg_arvalid;
  logic         reg_arready;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_rresp;
  logic         reg_rvalid;
  logic         reg_rready;
  logic         reg_irq;
  logic         pwr_rail_on;
  logic         pwr_rail_good;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  epidote_rip dut (.*);

  // RESET PIN PROBES
  wire [RESET_NET_COUNT-1:0] reset_nets;

  `include "scan_probes.svh"

  // RUN STATE
  int failures;
  bit shifting;
  bit pattern[CHAIN_COUNT][PATTERN_LENGTH];
  int compared[CHAIN_COUNT];
  int mismatches[CHAIN_COUNT];

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("SCAN FAIL at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // SHIFT CLOCKS
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // PATTERN
  // A 15-bit maximal-length sequence with its own start in each chain, so that a chain that is
  // longer or shorter than traced, or swapped with another, compares wrong.
  task automatic make_pattern();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [14:0] state = 15'(chain * 1877 + 1);
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[1], state[14:1]};
      end
    end
  endtask

  // RAIL AND RESETS
  // Test mode holds the rail request and every reset pin, whatever the chains carry.
  always @(pwr_rail_on or reset_nets) begin
    if (shifting) begin
      if (pwr_rail_on !== 1'b1) begin
        fail($sformatf("pwr_rail_on is %b while shifting", pwr_rail_on));
      end
      if (reset_nets !== '1) begin
        for (int i = 0; i < RESET_NET_COUNT; i++) begin
          if (reset_nets[i] !== 1'b1) begin
            fail($sformatf("reset pin net %s is %b while shifting", reset_net_name(i), reset_nets[i]));
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    make_pattern();

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    obj_tdata = '0;
    obj_tvalid = 1'b0;
    obj_tlast = 1'b0;
    obj_tuser = 1'b0;
    pix_tready = 1'b0;
    bus_in_data = '0;
    bus_in_valid = 1'b0;
    reg_awaddr = '0;
    reg_awvalid = 1'b0;
    reg_wdata = '0;
    reg_wstrb = '0;
    reg_wvalid = 1'b0;
    reg_bready = 1'b0;
    reg_araddr = '0;
    reg_arvalid = 1'b0;
    reg_rready = 1'b0;
    pwr_rail_good = 1'b1;

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    shifting = 1'b1;
    if (pwr_rail_on !== 1'b1 || reset_nets !== '1) begin
      fail($sformatf("before shifting pwr_rail_on is %b and the reset pin nets are %0d ones of %0d",
                     pwr_rail_on, $countbits(reset_nets, 1'b1), RESET_NET_COUNT));
    end

    // SHIFT
    // Inputs change at the falling edge. Chain i shows the bit that went in L(i) cycles earlier.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int delayed = cycle - CHAIN_LENGTH[chain];
        if (delayed >= 0 && delayed < PATTERN_LENGTH) begin
          automatic logic expected = pattern[chain][delayed] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              fail($sformatf("scan_out[%0d] is %b at shift cycle %0d, expected %b (pattern bit %0d)",
                             chain, scan_out[chain], cycle, expected, delayed));
            end
          end
        end
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end
    shifting = 1'b0;

    // RESULT
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN chain %2d: %4d flops, %4d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain]);
      if (compared[chain] < PATTERN_LENGTH) begin
        fail($sformatf("chain %0d compared only %0d bits", chain, compared[chain]));
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles, at %0.1f ns", CHAIN_COUNT, SHIFT_CYCLES, $realtime);
    end else begin
      $display("SCAN FAIL %0d failures", failures);
    end
    $finish;
  end

  // TIME LIMIT
  initial begin
    #((SHIFT_CYCLES + 100) * SHIFT_PERIOD);
    $fatal(1, "SCAN FAIL time limit");
  end

endmodule
