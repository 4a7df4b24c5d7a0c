// Power cycles of the netlist with every switched cell unknown while its rail is down.
`timescale 1ns / 1ps

module clamp_sim_tb;
  import rip_pkg::*;
  import rip_model_pkg::*;
  import rip_bench_pkg::*;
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
  localparam int STATE_RAIL_UP = 1;
  localparam int STATE_RUN = 4;
  localparam int STATE_DRAIN = 5;

  localparam logic [31:0] CTRL_RUN = 32'h3;       // POWER and ENABLE
  localparam logic [31:0] CTRL_DOWN = 32'h2;      // ENABLE alone
  localparam logic [31:0] CTRL_NEGATIVE = 32'h4;
  localparam int SUPPLY_FAULT = 4;
  localparam int BAND_LATE = 5;

  localparam real CLK_PERIOD = 6.451;
  localparam real REG_PERIOD = 2.0 * CLK_PERIOD;
  localparam int RAIL_RISE_DELAY = 6;             // reg_clk cycles of the board supervisor
  localparam int RAIL_FALL_DELAY = 3;
  localparam int FRAME_BAND_COUNT = 2;
  localparam int CUTOUTS = 24;
  localparam int STANDBY_CYCLES = 400;            // reg_clk cycles with the switched domain unknown
  localparam int READY_LOW_CYCLES = 100;          // reg_clk cycles of pix_tready low before the drain ends
  localparam int FAULT_CYCLES = 40;               // reg_clk cycles of the rail fault
  localparam real FAULT_OFFSET = 0.1;             // ns from a rising reg_clk edge to the rail fault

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
  int      failures;
  bit      armed;                                 // outputs and registers are judged
  bit      standby;                               // commanded power-down, rail off
  bit      domain_off;                            // switched nets forced unknown
  bit      fault_window;                          // from the rail fault until the clamps close
  int      power_ups;
  int      reads;
  int      lanes;
  realtime fault_start;
  realtime window_ns;
  string   phase;

  // Unknowns are summed up per port or register and listed at the end, with the stretches of time
  // in which they were seen.
  longint       samples;
  int           unknown_cycles[string];
  longint       unknown_sample[string];
  logic [255:0] unknown_bits[string];
  realtime      unknown_starts[string][$];
  realtime      unknown_ends[string][$];

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("CLAMP FAIL %s at %0.1f ns: %s", phase, $realtime, text);
    end
  endfunction

  function automatic void note_unknown(string name, logic [255:0] value);
    logic [255:0] bits;
    if (!$isunknown(value)) begin
      return;
    end
    for (int i = 0; i < 256; i++) begin
      bits[i] = $isunknown(value[i]);
    end
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      unknown_sample[name] = -2;
      unknown_bits[name] = '0;
      fail($sformatf("%s is unknown (%0h)", name, value));
    end
    if (unknown_sample[name] != samples - 1) begin
      unknown_starts[name].push_back($realtime);
      unknown_ends[name].push_back($realtime);
    end
    unknown_ends[name][unknown_ends[name].size() - 1] = $realtime;
    unknown_sample[name] = samples;
    unknown_cycles[name]++;
    unknown_bits[name] |= bits;
  endfunction

  function automatic string unknown_times(string name);
    string text;
    text = "";
    for (int i = 0; i < unknown_starts[name].size() && i < 6; i++) begin
      text = {text, $sformatf("%s%0.1f to %0.1f", i == 0 ? "" : ", ", unknown_starts[name][i],
                              unknown_ends[name][i])};
    end
    if (unknown_starts[name].size() > 6) begin
      text = {text, $sformatf(" and %0d more", unknown_starts[name].size() - 6)};
    end
    return text;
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

  // BOARD SUPERVISOR
  int rail_count;
  bit rail_fault;

  always @(posedge reg_clk) begin
    if (rail_fault) begin
      pwr_rail_good <= 1'b0;
      rail_count = 0;
    end else if ((pwr_rail_on === 1'b1) != (pwr_rail_good === 1'b1)) begin
      rail_count++;
      if (pwr_rail_on === 1'b1 && rail_count >= RAIL_RISE_DELAY) begin
        pwr_rail_good <= 1'b1;
        rail_count = 0;
      end else if (pwr_rail_on !== 1'b1 && rail_count >= RAIL_FALL_DELAY) begin
        pwr_rail_good <= 1'b0;
        rail_count = 0;
      end
    end else begin
      rail_count = 0;
    end
  end

  // SWITCHED RAIL
  // The switched cells are unknown whenever pwr_rail_good is low. The forces stand in for the
  // unpowered cells, and each one is checked to have taken, so that a cell left off the list cannot
  // hide a leak.
  task automatic rail_down();
    force_switched();
    domain_off = 1'b1;
    flush_core();
    #0.01;
    if ($countbits(forced_nets, 1'bx) != FORCED_NET_COUNT) begin
      fail($sformatf("%0d of %0d forced nets are unknown", $countbits(forced_nets, 1'bx), FORCED_NET_COUNT));
    end
    for (int i = 0; i < CLAMP_INPUT_COUNT; i++) begin
      if (clamp_inputs[i] !== 1'bx) begin
        fail($sformatf("clamp input %s is %b, not unknown", clamp_input_name(i), clamp_inputs[i]));
      end
    end
  endtask

  // Releasing a forced net brings back what its driver last held, so the flops, latches and SRAM
  // words are set unknown first.
  task automatic rail_up();
    lose_switched_state();
    release_switched();
    domain_off = 1'b0;
    power_ups++;
    $display("CLAMP rail up %0d at %0.1f ns, %0d nets released, %0d flops and latches and %0d SRAMs unknown",
             power_ups, $realtime, FORCED_NET_COUNT, SWITCHED_STATE_COUNT, SWITCHED_SRAM_COUNT);
  endtask

  initial begin
    rail_down();
  end

  always @(negedge pwr_rail_good) begin
    if (!domain_off) begin
      rail_down();
    end
  end

  always @(posedge pwr_rail_good) begin
    rail_up();
  end

  // NEIGHBOR BUS MODEL
  logic         core_sync1;                       // copy of the rst_n synchronizer
  logic         core_sync2;
  logic [255:0] bus_data1;
  logic [255:0] bus_data2;
  logic         bus_valid1;
  logic         bus_valid2;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    bus_data1 <= bus_in_data;
    bus_data2 <= bus_data1;
    if (core_sync1 === 1'b0 || core_sync2 === 1'b0) begin
      bus_valid1 <= 1'b0;
      bus_valid2 <= 1'b0;
    end else begin
      bus_valid1 <= bus_in_valid;
      bus_valid2 <= bus_valid1;
    end
  end

  // DMA AND BITMAP MODEL
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          user;
  } beat_t;

  beat_t        dma_queue[$];
  bit           object_taken;                     // the beat on the port goes at the coming edge
  bit           dma_held_through;                 // obj_tvalid stayed high while watched
  bit           watch_held_beat;
  bit           held_beat_kept;
  intake_model  intake = new();
  frame_model   expected_frames[$];
  logic [31:0]  ctrl_value;                       // CTRL as the register holds it
  int           frame_lines;
  int           frames_checked;
  int           negative_frames_checked;
  int           beats_checked;
  int           pix_line;
  int           pix_beat;
  int           flushed_line;
  int           flushed_beat;
  line_bits_t   pix_bits;
  bit           pix_ready_low;
  bit           pix_waiting;
  logic [130:0] pix_held;

  function automatic void send_beat(logic [63:0] data, bit last, bit user);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    dma_queue.push_back(beat);
  endfunction

  function automatic void send_frame(record_list_t records);
    for (int i = 0; i < 2 * records.size(); i++) begin
      send_beat(record_beat(records[i / 2], i % 2 == 1), i == 2 * records.size() - 1, i == 0);
    end
  endfunction

  // Keeps only the beat on the port, which the DMA may not withdraw.
  function automatic void cancel_queued_beats();
    while (dma_queue.size() > (obj_tvalid === 1'b1 ? 1 : 0)) begin
      void'(dma_queue.pop_back());
    end
  endfunction

  function automatic void flush_core();
    if (pix_line != 0 || pix_beat != 0 || expected_frames.size() != 0) begin
      flushed_line = pix_line;
      flushed_beat = pix_beat;
    end
    expected_frames.delete();
    intake.reset();
    pix_line = 0;
    pix_beat = 0;
  endfunction

  function automatic void take_object_beat();
    frame_model done;
    done = intake.take(obj_tdata, obj_tlast, obj_tuser, frame_lines, ctrl_value[CTRL_NEGATIVE_BIT]);
    if (done != null) begin
      expected_frames.push_back(done);
    end
    if (watch_held_beat) begin
      held_beat_kept = dma_held_through;
      watch_held_beat = 0;
    end
  endfunction

  function automatic void take_pixel_beat();
    line_model line;
    logic [127:0] expected;
    if (expected_frames.size() == 0) begin
      fail($sformatf("bitmap beat with no frame expected (last %b, user %b)", pix_tlast, pix_tuser));
      return;
    end
    if (pix_beat == 0) begin
      line = expected_frames[0].render(pix_line);
      pix_bits = line.bits();
    end
    expected = pix_bits[BEAT_PIXELS * pix_beat +: BEAT_PIXELS];
    if (pix_tdata !== expected || pix_tlast !== (pix_beat == LINE_BEATS - 1) ||
        pix_tuser !== (pix_line == 0 && pix_beat == 0)) begin
      fail($sformatf("frame %0d (%s) line %0d beat %0d: seen %b %b %h, expected %b %b %h", frames_checked,
                     expected_frames[0].negative ? "negative" : "positive", pix_line, pix_beat, pix_tlast,
                     pix_tuser, pix_tdata, pix_beat == LINE_BEATS - 1, pix_line == 0 && pix_beat == 0, expected));
    end
    beats_checked++;
    pix_beat++;
    if (pix_beat == LINE_BEATS) begin
      pix_beat = 0;
      pix_line++;
      if (pix_line == expected_frames[0].lines) begin
        negative_frames_checked += int'(expected_frames[0].negative);
        void'(expected_frames.pop_front());
        frames_checked++;
        pix_line = 0;
      end
    end
  endfunction

  // PORTS
  // Inputs change at the falling clk edge. A quarter period later the outputs are judged and the
  // handshakes of the coming rising edge are taken.
  always @(negedge clk) begin
    if (object_taken) begin
      void'(dma_queue.pop_front());
    end
    if (obj_tvalid !== 1'b1 || object_taken) begin
      if (dma_queue.size() != 0) begin
        obj_tdata = dma_queue[0].data;
        obj_tlast = dma_queue[0].last;
        obj_tuser = dma_queue[0].user;
        obj_tvalid = 1'b1;
      end else begin
        obj_tdata = {$urandom(), $urandom()};
        obj_tlast = 1'b0;
        obj_tuser = 1'b0;
        obj_tvalid = 1'b0;
      end
    end
    pix_tready = !pix_ready_low && $urandom_range(9) != 0;
    for (int i = 0; i < 8; i++) begin
      bus_in_data[32 * i +: 32] = $urandom();
    end
    bus_in_valid = $urandom_range(3) != 0;

    #(CLK_PERIOD / 4.0);
    object_taken = obj_tvalid === 1'b1 && obj_tready === 1'b1;
    if (obj_tvalid !== 1'b1) begin
      dma_held_through = 0;
    end
    if (armed) begin
      check_ports();
      if (object_taken) begin
        take_object_beat();
      end
      if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
        take_pixel_beat();
      end
    end
  end

  task automatic check_ports();
    logic [15:0] clamped_scan;
    bit clamps_closed;

    // always on
    samples++;
    note_unknown("bus_out_data", bus_out_data);
    note_unknown("bus_out_valid", bus_out_valid);
    note_unknown("reg_awready", reg_awready);
    note_unknown("reg_wready", reg_wready);
    note_unknown("reg_bresp", reg_bresp);
    note_unknown("reg_bvalid", reg_bvalid);
    note_unknown("reg_arready", reg_arready);
    note_unknown("reg_rdata", reg_rdata);
    note_unknown("reg_rresp", reg_rresp);
    note_unknown("reg_rvalid", reg_rvalid);
    note_unknown("reg_irq", reg_irq);
    note_unknown("pwr_rail_on", pwr_rail_on);
    note_unknown("scan_out[17:16]", scan_out[17:16]);
    if ($isunknown(aon_registers)) begin
      for (int i = 0; i < AON_REGISTER_COUNT; i++) begin
        note_unknown(aon_register_name(i), aon_registers[i]);
      end
    end

    // clamped, free in the fault window alone
    if (!fault_window) begin
      note_unknown("obj_tready", obj_tready);
      note_unknown("pix_tdata", pix_tdata);
      note_unknown("pix_tvalid", pix_tvalid);
      note_unknown("pix_tlast", pix_tlast);
      note_unknown("pix_tuser", pix_tuser);
      note_unknown("scan_out[15:0]", scan_out[15:0]);
    end
    clamped_scan = scan_out[15:0];
    clamps_closed = {obj_tready, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, clamped_scan} === '0;
    if (domain_off && !fault_window && !clamps_closed) begin
      fail($sformatf("clamped outputs with the rail off: obj_tready %b pix %b%b%b tdata %h scan_out %b",
                     obj_tready, pix_tvalid, pix_tlast, pix_tuser, pix_tdata, scan_out[15:0]));
    end
    if (standby && pwr_rail_on !== 1'b0) begin
      fail($sformatf("pwr_rail_on is %b in standby", pwr_rail_on));
    end

    // neighbor bus, two cycles late
    if (bus_out_data !== bus_data2 || bus_out_valid !== bus_valid2) begin
      fail($sformatf("bus_out is %b %h, expected %b %h", bus_out_valid, bus_out_data, bus_valid2, bus_data2));
    end

    // a bitmap beat offered stays until taken
    if (pix_waiting && !domain_off && {pix_tvalid, pix_tlast, pix_tuser, pix_tdata} !== pix_held) begin
      fail($sformatf("bitmap beat withdrawn or changed before pix_tready at line %0d beat %0d", pix_line,
                     pix_beat));
    end
    pix_waiting = pix_tvalid === 1'b1 && pix_tready !== 1'b1;
    pix_held = {pix_tvalid, pix_tlast, pix_tuser, pix_tdata};
  endtask

  // REGISTER PORT
  // Values change and are sampled at the falling clk edge just before a rising reg_clk edge.
  task automatic reg_phase();
    do begin
      @(negedge clk);
    end while (reg_clk !== 1'b0);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) begin
      reg_phase();
    end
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

    // The register takes the write at the coming edge, where a first object beat still sees the old
    // value, so the copy changes only once that edge has passed.
    @(posedge clk);
    if (address == ADDRESS_CTRL) begin
      ctrl_value = data;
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

  // WAITING
  task automatic wait_frames(int limit);
    for (int i = 0; i < limit && (dma_queue.size() != 0 || expected_frames.size() != 0); i++) begin
      @(negedge clk);
    end
    if (dma_queue.size() != 0 || expected_frames.size() != 0) begin
      fail($sformatf("frames unfinished after %0d cycles: %0d beats queued, %0d frames expected, line %0d",
                     limit, dma_queue.size(), expected_frames.size(), pix_line));
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_pixel(int line, int beat);
    for (int i = 0; i < 200000 && LINE_BEATS * pix_line + pix_beat < LINE_BEATS * line + beat; i++) begin
      @(negedge clk);
    end
    if (LINE_BEATS * pix_line + pix_beat < LINE_BEATS * line + beat) begin
      fail($sformatf("bitmap line %0d beat %0d not reached", line, beat));
    end
  endtask

  // SCENES
  // A dark pour with clear cutouts and a few pads, all starting in the first band, so that the
  // second band's table entry is never written after a power-up (DR-7).
  function automatic record_list_t cutout_scene(int lines, int band_lines);
    record_list_t records;
    int top;
    int left;
    int width;
    records.push_back(box(0, lines - 1, 8, 8184, 1));
    for (int i = 0; i < CUTOUTS; i++) begin
      top = pick(0, band_lines - 2);
      left = pick(16, 8000);
      width = pick(24, 160);
      if (i % 4 == 3) begin
        records.push_back(trapezoid(top, top + pick(3, 20), 0, left * 256, (left + pick(0, 30)) * 256 + 77,
                                    (left + width) * 256, (left + width - pick(0, 20)) * 256 + 13));
      end else begin
        records.push_back(box(top, top + pick(3, 20), left, left + width, 0));
      end
      if (i % 3 == 0) begin
        records.push_back(box(top + 1, top + 2, left + 4, left + 10, 1));
      end
    end
    return records;
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] data;
    int line;
    realtime standby_start;
    string summary;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pwr_rail_good = 1'b0;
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
    lanes = 4;
    frame_lines = 0;
    ctrl_value = '0;

    // START
    phase = "start";
    repeat (16) @(negedge clk);
    reg_phase();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    armed = 1'b1;
    reg_cycles(3);
    read_register(ADDRESS_ID, data);
    if (data[31:8] !== 24'h5249_03) begin
      fail($sformatf("ID reads %h, expected version 3", data));
    end
    if (data[7:0] === 8'd4 || data[7:0] === 8'd8) begin
      lanes = int'(data[7:0]);
    end else begin
      fail($sformatf("ID reads %h", data));
    end
    frame_lines = FRAME_BAND_COUNT * 4 * lanes;
    expect_register(ADDRESS_CTRL, 32'hffff_ffff, 32'h0);
    write_register(ADDRESS_FRAME_BANDS, 32'(FRAME_BAND_COUNT - 1));
    write_register(ADDRESS_IRQ_ENABLE, 32'h3f);
    write_register(ADDRESS_CTRL, CTRL_RUN);
    wait_state(STATE_RUN);

    // POWER-DOWN IN MID-FRAME
    // A second frame queues behind the first, so the DMA holds a beat when the intake stops. The
    // line in flight waits for pix_tready, and the drain must finish it before the clamps close.
    // NEGATIVE is set with the power-down, and the frame in flight must keep its positive polarity.
    phase = "frame before power-down";
    send_frame(cutout_scene(frame_lines, 4 * lanes));
    send_frame(random_scene(frame_lines, 300));
    wait_pixel(3, 20);
    pix_ready_low = 1'b1;
    line = pix_line;
    phase = "drain";
    write_register(ADDRESS_CTRL, CTRL_NEGATIVE | CTRL_DOWN);
    dma_held_through = 1;
    reg_cycles(READY_LOW_CYCLES);
    expect_register(ADDRESS_STATUS, 32'h17, 32'(STATE_DRAIN));
    if (pwr_rail_on !== 1'b1 || pix_tvalid !== 1'b1) begin
      fail($sformatf("pwr_rail_on %b and pix_tvalid %b while the line waits", pwr_rail_on, pix_tvalid));
    end
    pix_ready_low = 1'b0;
    wait_state(STATE_OFF);
    if (dma_queue.size() == 0 || obj_tvalid !== 1'b1) begin
      fail("the DMA holds no beat at power-down");
    end
    cancel_queued_beats();
    watch_held_beat = 1;
    for (int i = 0; i < 100 && !domain_off; i++) begin
      reg_phase();
    end
    if (!domain_off || flushed_line != line + 1 || flushed_beat != 0) begin
      fail($sformatf("rail off %b after line %0d beat %0d, expected the end of line %0d", domain_off,
                     flushed_line, flushed_beat, line));
    end
    $display("CLAMP powered down after line %0d of the frame, %0d bitmap beats compared, at %0.1f ns",
             flushed_line - 1, beats_checked, $realtime);

    // STANDBY
    phase = "standby";
    standby = 1'b1;
    standby_start = $realtime;
    while ($realtime - standby_start < STANDBY_CYCLES * REG_PERIOD) begin
      automatic logic [31:0] enables = 32'($urandom_range(63));
      expect_register(ADDRESS_ID, 32'hffff_ff00, 32'h5249_0300);
      expect_register(ADDRESS_IRQ_STATUS, 32'(1) << BAND_LATE, 32'h0);
      expect_register(ADDRESS_CTRL, 32'hffff_ffff, CTRL_NEGATIVE | CTRL_DOWN);
      expect_register(ADDRESS_FRAME_BANDS, 32'hffff_ffff, 32'(FRAME_BAND_COUNT - 1));
      expect_register(ADDRESS_STATUS, 32'hffff_ffbf, 32'(STATE_OFF));
      expect_register(ADDRESS_OVERFLOW_LINE, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_DROPPED_BEATS, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_FRAME_COUNT, 32'hffff_ffff, 32'h0);
      expect_register(ADDRESS_RECORD_COUNT, 32'hffff_ffff, 32'h0);
      write_register(ADDRESS_IRQ_ENABLE, enables);
      expect_register(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, enables);
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h3f);
    write_register(ADDRESS_IRQ_STATUS, 32'h3f);
    standby = 1'b0;

    // POWER-UP WITH A HELD BEAT (DR-2)
    // The beat held since the drain must be taken only once obj_tready shows 1, and the intake then
    // drops it, or takes it as a first beat, as the model does.
    phase = "power-up";
    write_register(ADDRESS_CTRL, CTRL_NEGATIVE | CTRL_RUN);
    wait_state(STATE_RUN);
    for (int i = 0; i < 1000 && dma_queue.size() != 0; i++) begin
      @(negedge clk);
    end
    if (!held_beat_kept || dma_queue.size() != 0) begin
      fail($sformatf("the held beat was not kept valid until taken (%0d beats queued)", dma_queue.size()));
    end
    expect_register(ADDRESS_DROPPED_BEATS, 32'hffff_ffff, 32'(intake.dropped_beats));

    // NEGATIVE FRAME AFTER POWER-UP (DR-7)
    phase = "frame after power-up";
    send_frame(cutout_scene(frame_lines, 4 * lanes));
    wait_frames(200000);
    expect_register(ADDRESS_FRAME_COUNT, 32'hffff_ffff, 32'h1);
    expect_register(ADDRESS_DROPPED_BEATS, 32'hffff_ffff, 32'(intake.dropped_beats));
    $display("CLAMP %0d frames compared after power-up %0d, %0d bitmap beats in all, at %0.1f ns",
             frames_checked, power_ups, beats_checked, $realtime);
    write_register(ADDRESS_IRQ_STATUS, 32'h3f);

    // SUPPLY FAULT (DR-5)
    // pwr_rail_good falls just after a rising reg_clk edge, the latest the sequencer can see it, so
    // the window until the clamps close is the longest possible.
    phase = "frame before the fault";
    write_register(ADDRESS_CTRL, CTRL_RUN);
    send_frame(cutout_scene(frame_lines, 4 * lanes));
    wait_pixel(3, 0);
    @(posedge reg_clk);
    #(FAULT_OFFSET);
    phase = "supply fault";
    fault_window = 1'b1;
    fault_start = $realtime;
    rail_fault = 1'b1;
    pwr_rail_good = 1'b0;
    #0.01;
    fork
      wait ({obj_tready, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, scan_out[15:0]} === '0);
      #(4 * REG_PERIOD);
    join_any
    disable fork;
    window_ns = $realtime - fault_start;
    fault_window = 1'b0;
    if (window_ns > REG_PERIOD) begin
      fail($sformatf("the clamps closed %0.3f ns after pwr_rail_good fell", window_ns));
    end
    #0.01;
    if (pwr_rail_on !== 1'b0) begin
      fail($sformatf("pwr_rail_on is %b as the clamps close", pwr_rail_on));
    end
    $display("CLAMP supply fault at %0.1f ns, clamps closed after %0.3f ns", fault_start, window_ns);
    reg_cycles(3);
    if (reg_irq !== 1'b1) begin
      fail($sformatf("reg_irq is %b after the supply fault", reg_irq));
    end
    read_register(ADDRESS_IRQ_STATUS, data);
    if (data[SUPPLY_FAULT] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS reads %h after the supply fault", data));
    end
    if (data[BAND_LATE] !== 1'b0) begin
      fail($sformatf("IRQ_STATUS reads %h after the supply fault, with BAND_LATE %b", data, data[BAND_LATE]));
    end
    read_register(ADDRESS_STATUS, data);
    if (data[2:0] > STATE_RAIL_UP) begin
      fail($sformatf("power state %0d after the supply fault", data[2:0]));
    end
    write_register(ADDRESS_CTRL, CTRL_NEGATIVE | CTRL_RUN);
    reg_cycles(FAULT_CYCLES);
    rail_fault = 1'b0;

    // FRAME AFTER THE FAULT
    phase = "power-up after the fault";
    wait_state(STATE_RUN);
    write_register(ADDRESS_IRQ_STATUS, 32'h3f);
    expect_register(ADDRESS_IRQ_STATUS, 32'hffff_ffff, 32'h0);
    phase = "frame after the fault";
    expect_register(ADDRESS_CTRL, 32'hffff_ffff, CTRL_NEGATIVE | CTRL_RUN);
    send_frame(cutout_scene(frame_lines, 4 * lanes));
    wait_frames(200000);
    expect_register(ADDRESS_FRAME_COUNT, 32'hffff_ffff, 32'h1);
    expect_register(ADDRESS_DROPPED_BEATS, 32'hffff_ffff, 32'h0);
    repeat (20) @(negedge clk);
    if (negative_frames_checked != 2) begin
      fail($sformatf("%0d negative frames compared, expected the frames after the power-up and after the fault",
                     negative_frames_checked));
    end

    // SUMMARY
    foreach (unknown_cycles[name]) begin
      $display("CLAMP unknown %s (bits %0h) in %0d clk cycles, %s ns", name, unknown_bits[name],
               unknown_cycles[name], unknown_times(name));
    end
    summary = $sformatf("%0d power-ups, %0d frames (%0d negative) and %0d bitmap beats compared, %0d switched nets unknown in standby, supply-fault window %0.3f ns, %0d register reads, at %0.1f ns",
                        power_ups, frames_checked, negative_frames_checked, beats_checked, FORCED_NET_COUNT, window_ns,
                        reads, $realtime);
    if (failures == 0) begin
      $display("CLAMP PASS %s", summary);
    end else begin
      $display("CLAMP FAIL %0d failures, %0d ports and registers unknown, %s", failures, unknown_cycles.num(),
               summary);
    end
    $finish;
  end

  // TIME LIMIT
  initial begin
    #500us;
    $fatal(1, "CLAMP FAIL time limit in phase %s", phase);
  end

endmodule
