// Standby of the netlist with every switched cell output unknown behind closed clamps.
`timescale 1ns / 1ps

module clamp_sim_tb;
  import clamp_probes_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_BANDS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_OVERFLOW_LINE = 12'h018;
  localparam logic [11:0] ADDRESS_DROPPED_BEATS = 12'h01c;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_RECORD_COUNT = 12'h024;

  localparam int STATE_OFF = 0;
  localparam int STATE_RUN = 4;

  localparam real CLK_PERIOD = 6.451;
  localparam int RAIL_DELAY = 6;                  // reg_clk cycles from pwr_rail_on to pwr_rail_good
  localparam int FRAME_BAND_COUNT = 2;
  localparam int BEATS_BEFORE_POWER_DOWN = 200;
  localparam int STANDBY_CYCLES = 400;            // reg_clk cycles with the switched domain unknown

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

  // NETLIST PROBES
  wire [FORCED_NET_COUNT-1:0]   forced_nets;
  wire [CLAMP_INPUT_COUNT-1:0]  clamp_inputs;
  wire [AON_REGISTER_COUNT-1:0] aon_registers;

  `include "clamp_probes.svh"

  // RUN STATE
  int    failures;
  bit    armed;                                   // outputs and registers are judged
  bit    standby;                                 // the switched domain is clamped
  int    beats_seen;
  int    reads;
  realtime standby_start;
  string phase;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("CLAMP FAIL %s at %0.1f ns: %s", phase, $realtime, text);
    end
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // SWITCHED RAIL
  int rail_count;

  always @(posedge reg_clk) begin
    if (pwr_rail_on !== 1'b1) begin
      rail_count <= 0;
      pwr_rail_good <= 1'b0;
    end else if (rail_count < RAIL_DELAY) begin
      rail_count <= rail_count + 1;
    end else begin
      pwr_rail_good <= 1'b1;
    end
  end

  // OUTPUTS AND ALWAYS-ON REGISTERS
  // Every output port and always-on register must be known once armed, but for the switched chains'
  // scan outputs, which show flops without reset while the clamps are open. In standby the clamped
  // ports must be 0 and the rail request off.
  logic [255:0] bus_history[2];
  logic         valid_history[2];
  int           bus_cycles;

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({obj_tready, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, bus_out_data, bus_out_valid,
                      reg_awready, reg_wready, reg_bresp, reg_bvalid, reg_arready, reg_rdata, reg_rresp,
                      reg_rvalid, reg_irq, pwr_rail_on, scan_out[17:16]})) begin
        fail($sformatf("unknown outputs: obj_tready %b pix %b%b%b tdata %h bus_out_valid %b bus_out_data %h",
                       obj_tready, pix_tvalid, pix_tlast, pix_tuser, pix_tdata, bus_out_valid, bus_out_data));
        fail($sformatf("unknown outputs: register port %b%b%b%b%b %b %b rdata %h irq %b rail %b scan_out %b",
                       reg_awready, reg_wready, reg_bvalid, reg_arready, reg_rvalid, reg_bresp, reg_rresp,
                       reg_rdata, reg_irq, pwr_rail_on, scan_out));
      end
      if ($isunknown(aon_registers)) begin
        for (int i = 0; i < AON_REGISTER_COUNT; i++) begin
          if ($isunknown(aon_registers[i])) begin
            fail($sformatf("always-on register %s is %b", aon_register_name(i), aon_registers[i]));
          end
        end
      end
    end
    if (standby) begin
      if ({obj_tready, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, scan_out[15:0], pwr_rail_on} !== '0) begin
        fail($sformatf("clamped outputs: obj_tready %b pix %b%b%b scan_out %b pwr_rail_on %b",
                       obj_tready, pix_tvalid, pix_tlast, pix_tuser, scan_out, pwr_rail_on));
      end
      if (bus_cycles >= 2 && (bus_out_data !== bus_history[1] || bus_out_valid !== valid_history[1])) begin
        fail($sformatf("bus_out is %b %h, expected %b %h", bus_out_valid, bus_out_data, valid_history[1],
                       bus_history[1]));
      end
    end

    // The neighbor bus keeps running through standby.
    for (int i = 0; i < 8; i++) begin
      bus_in_data[32 * i +: 32] = $urandom();
    end
    bus_in_valid = $urandom_range(1);
    bus_history[1] = bus_history[0];
    valid_history[1] = valid_history[0];
    bus_history[0] = bus_in_data;
    valid_history[0] = bus_in_valid;
    bus_cycles++;
  end

  always @(posedge clk) begin
    if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      beats_seen++;
    end
  end

  // REGISTER PORT
  // Values change and are sampled at the falling clk edge just before a rising reg_clk edge.
  task automatic reg_phase();
    do begin
      @(negedge clk);
    end while (reg_clk !== 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    reg_phase();
    reg_awaddr = address;
    reg_wdata = data;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
    while (reg_awready !== 1'b1 || reg_wready !== 1'b1) begin
      reg_phase();
      if (++wait_cycles > 100) begin
        fail($sformatf("write of 0x%03h is not accepted", address));
        break;
      end
    end
    reg_phase();
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    while (reg_bvalid !== 1'b1 && wait_cycles++ <= 100) begin
      reg_phase();
    end
    if (reg_bvalid !== 1'b1 || reg_bresp !== 2'b00) begin
      fail($sformatf("write of 0x%03h answered %b %b", address, reg_bvalid, reg_bresp));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles = 0;
    reg_phase();
    reg_araddr = address;
    reg_arvalid = 1'b1;
    while (reg_arready !== 1'b1) begin
      reg_phase();
      if (++wait_cycles > 100) begin
        fail($sformatf("read of 0x%03h is not accepted", address));
        break;
      end
    end
    reg_phase();
    reg_arvalid = 1'b0;
    while (reg_rvalid !== 1'b1 && wait_cycles++ <= 100) begin
      reg_phase();
    end
    if (reg_rvalid !== 1'b1 || reg_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b %b", address, reg_rvalid, reg_rresp));
    end
    data = reg_rdata;
    reads++;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== expected || $isunknown(data)) begin
      fail($sformatf("register 0x%03h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic wait_state(int state);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[2:0] === 3'(state)) begin
        return;
      end
    end
    fail($sformatf("power state stays %b, not %0d", status[2:0], state));
  endtask

  // OBJECT STREAM
  task automatic send_beat(input logic [63:0] data, input bit last, input bit user);
    obj_tdata = data;
    obj_tlast = last;
    obj_tuser = user;
    obj_tvalid = 1'b1;
    while (obj_tready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    obj_tvalid = 1'b0;
  endtask

  // One dark rectangle over lines 1 to 20, pixels 100 to 299.
  task automatic send_frame();
    send_beat({37'd0, 1'b1, 13'd20, 13'd1}, 1'b0, 1'b1);
    send_beat({22'd0, 21'(256 * 300), 21'(256 * 100)}, 1'b1, 1'b0);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    obj_tdata = '0;
    obj_tvalid = 1'b0;
    obj_tlast = 1'b0;
    obj_tuser = 1'b0;
    pix_tready = 1'b1;
    bus_in_data = '0;
    bus_in_valid = 1'b0;
    reg_awaddr = '0;
    reg_awvalid = 1'b0;
    reg_wdata = '0;
    reg_wstrb = 4'hf;
    reg_wvalid = 1'b0;
    reg_bready = 1'b1;
    reg_araddr = '0;
    reg_arvalid = 1'b0;
    reg_rready = 1'b1;

    // NORMAL START
    phase = "start";
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    armed = 1'b1;
    read_register(ADDRESS_ID, id);
    if (id[31:8] !== 24'h5249_01) begin
      fail($sformatf("ID reads %h", id));
    end
    write_register(ADDRESS_FRAME_BANDS, 32'(FRAME_BAND_COUNT - 1));
    write_register(ADDRESS_CTRL, 32'h3);
    wait_state(STATE_RUN);

    phase = "frame";
    send_frame();
    for (int i = 0; i < 100000 && beats_seen < BEATS_BEFORE_POWER_DOWN; i++) begin
      @(negedge clk);
    end
    if (beats_seen < BEATS_BEFORE_POWER_DOWN) begin
      fail($sformatf("only %0d bitmap beats arrived", beats_seen));
    end

    // POWER-DOWN
    // POWER at 0 drains the line in flight, then the sequencer clamps, stops the clock and drops the rail.
    phase = "power-down";
    write_register(ADDRESS_CTRL, 32'h0);
    wait_state(STATE_OFF);
    repeat (4) reg_phase();
    if (pwr_rail_on !== 1'b0 || pwr_rail_good !== 1'b0) begin
      fail($sformatf("after power-down pwr_rail_on is %b and pwr_rail_good %b", pwr_rail_on, pwr_rail_good));
    end
    $display("CLAMP powered down after %0d bitmap beats, at %0.1f ns", beats_seen, $realtime);

    // STANDBY, SWITCHED DOMAIN KNOWN
    phase = "standby";
    standby = 1'b1;
    repeat (16) reg_phase();

    // STANDBY, SWITCHED DOMAIN UNKNOWN
    // The forces stand in for the unpowered cells. Each one is checked to have taken, and each
    // clamp input to carry the unknown, so that a cell left off the list cannot hide a leak.
    phase = "switched unknown";
    force_switched();
    #0.1;
    if ($countbits(forced_nets, 1'bx) != FORCED_NET_COUNT) begin
      fail($sformatf("%0d of %0d forced nets are unknown", $countbits(forced_nets, 1'bx), FORCED_NET_COUNT));
    end
    for (int i = 0; i < CLAMP_INPUT_COUNT; i++) begin
      if (clamp_inputs[i] !== 1'bx) begin
        fail($sformatf("clamp input %s is %b, not unknown", clamp_input_name(i), clamp_inputs[i]));
      end
    end
    $display("CLAMP %0d switched nets forced unknown, %0d clamp inputs unknown", $countbits(forced_nets, 1'bx),
             $countbits(clamp_inputs, 1'bx));

    standby_start = $realtime;
    while ($realtime - standby_start < STANDBY_CYCLES * 2.0 * CLK_PERIOD) begin
      automatic logic [31:0] enables = 32'($urandom_range(31));
      expect_register(ADDRESS_ID, 32'hffff_ff00, 32'h5249_0100);
      expect_register(ADDRESS_CTRL, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_FRAME_BANDS, 32'hffff_ffff, 32'(FRAME_BAND_COUNT - 1));
      expect_register(ADDRESS_STATUS, 32'hffff_ffff, 32'(STATE_OFF));
      expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0010, 32'h0);
      expect_register(ADDRESS_OVERFLOW_LINE, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_DROPPED_BEATS, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_FRAME_COUNT, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_RECORD_COUNT, 32'hffff_ffff, 32'h0);
      write_register(ADDRESS_IRQ_ENABLE, enables);
      expect_register(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, enables);
    end

    if (failures == 0) begin
      $display("CLAMP PASS %0d reg_clk cycles of standby with %0d switched nets unknown, %0d register reads, at %0.1f ns",
               STANDBY_CYCLES, FORCED_NET_COUNT, reads, $realtime);
    end else begin
      $display("CLAMP FAIL %0d failures", failures);
    end
    $finish;
  end

  // TIME LIMIT
  initial begin
    #2ms;
    $fatal(1, "CLAMP FAIL time limit in phase %s", phase);
  end

endmodule
