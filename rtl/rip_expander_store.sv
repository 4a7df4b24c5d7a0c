// Line store of two halves, each a ring of offset slots with a code per word, and its read window.
module rip_expander_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SLOT WRITE
  input  logic                 slot_write,
  input  logic                 slot_half,
  input  logic [6:0]           slot_base,
  input  logic [4:0]           slot_count,
  input  logic [20:0][6:0]     slot_data,

  // CODE WRITE
  input  logic [2:0]           code_write,
  input  logic                 code_half,
  input  logic [2:0][5:0]      code_word,
  input  logic [2:0][4:0]      code_value,

  // READOUT
  input  logic                 read_enable,           // the word's code is read and cleared
  input  logic                 read_half,
  input  logic [5:0]           read_word,
  input  logic                 window_enable,         // the read code moves on to the window
  output logic [1:0][7:0]      read_pointer,
  output logic                 window_dense,          // registered with the window
  output logic [17:0]          window_use,            // offset k is one of the word's edges
  output logic [17:0][6:0]     window_offsets,
  output logic [127:0]         window_mask
);

  localparam int WINDOW_SLOTS = 19;
  localparam logic [4:0] DENSE = 5'd19;                 // code of a word held as a mask

  // SLOT ENABLES
  // The command's slots run from slot_base up to, not including, slot_last, and may wrap.
  logic [7:0]   slot_last;
  logic         slot_wrap;
  logic [127:0] from_base;
  logic [127:0] below_last;
  logic [127:0] slot_enable;

  assign slot_last = {1'b0, slot_base} + {3'd0, slot_count};
  assign slot_wrap = slot_last[7];

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      from_base[j] = (7'(j) >= slot_base);
      below_last[j] = (7'(j) < slot_last[6:0]);
    end
  end

  assign slot_enable = slot_wrap ? (from_base | below_last) : (from_base & below_last);

  // SLOT DATA
  // A run never exceeds 32 slots, so a slot takes entry (slot - slot_base) mod 32 of the command.
  logic [5:0][31:0][6:0] rotate;

  always_comb begin
    rotate[0] = '0;
    for (int k = 0; k < 21; k++) begin
      rotate[0][k] = slot_data[k];
    end
    for (int level = 0; level < 5; level++) begin
      for (int m = 0; m < 32; m++) begin
        logic [4:0] source;
        source = 5'(m) - 5'(1 << level);
        rotate[level+1][m] = slot_base[level] ? rotate[level][source] : rotate[level][m];
      end
    end
  end

  // SLOTS
  // Slots hold no reset. Each slot has a clock gate, so its flops need no hold multiplexer.
  logic [1:0][127:0][6:0] slots;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar j = 0; j < 128; j++) begin : g_slot
      logic       slot_clock;
      logic [6:0] stored;

      rip_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_write && (slot_half == 1'(h)) && slot_enable[j]),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= rotate[5][j % 32];
      end

      assign slots[h][j] = stored;
    end
  end

  // CODES
  // A code is cleared as it is read. A write never meets the read of its own word, because the
  // writer waits until the readout has passed it. Each code has a clock gate, so its flops need no
  // hold multiplexer.
  logic [1:0][63:0][4:0] codes;

  for (genvar h = 0; h < 2; h++) begin : g_code_half
    for (genvar w = 0; w < 64; w++) begin : g_code
      logic [2:0] hit;
      logic       clear;
      logic       code_clock;
      logic [4:0] stored;

      for (genvar port = 0; port < 3; port++) begin : g_port
        assign hit[port] = code_write[port] && (code_half == 1'(h)) && (code_word[port] == 6'(w));
      end
      assign clear = read_enable && (read_half == 1'(h)) && (read_word == 6'(w));

      rip_clock_gate u_gate (
        .clk       (clk),
        .enable    (clear || (hit != 3'b000)),
        .scan_en   (scan_en),
        .gated_clk (code_clock)
      );

      always_ff @(posedge code_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= 5'd0;
        end else begin
          stored <= ({5{hit[0]}} & code_value[0]) | ({5{hit[1]}} & code_value[1]) | ({5{hit[2]}} & code_value[2]);
        end
      end

      assign codes[h][w] = stored;
    end
  end

  // CODE READ
  // The code is registered before it moves the read pointer, so the pointer's adder starts from
  // flops and the window is taken a cycle after the code. The window's first slot is found with
  // the code, from the pointer as it will stand once the word ahead has moved it.
  logic [4:0]       read_code;
  logic             read_code_half;
  logic [7:0]       start_next;
  logic [4:0]       start;                              // first slot of the window, modulo 32
  logic [31:0][1:0] quarter;                            // quarter of the ring that holds residue m

  assign start_next = read_pointer[read_half] + ((window_enable && (read_code_half == read_half)) ? 8'(read_code) : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_code <= 5'd0;
      read_code_half <= 1'b0;
    end else if (read_enable) begin
      read_code <= codes[read_half][read_word];
      read_code_half <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      start <= start_next[4:0];
      for (int m = 0; m < 32; m++) begin
        quarter[m] <= start_next[6:5] + 2'(5'(m) < start_next[4:0]);
      end
    end
  end

  // READ POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (window_enable) begin
      read_pointer[read_code_half] <= read_pointer[read_code_half] + 8'(read_code);
    end
  end

  // WINDOW
  // Slot rp + k of the half, for k below WINDOW_SLOTS. Each residue modulo 32 first picks its
  // slot from the quarter that holds it, and the 32 picks are then rotated by rp mod 32.
  logic [31:0][6:0] bank;

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      bank[m] = slots[read_code_half][{quarter[m], 5'(m)}];
    end
  end

  logic [5:0][31:0][6:0] turn;

  always_comb begin
    turn[0] = bank;
    for (int level = 0; level < 5; level++) begin
      for (int m = 0; m < 32; m++) begin
        logic [4:0] source;
        source = 5'(m) + 5'(1 << level);
        turn[level+1][m] = start[level] ? turn[level][source] : turn[level][m];
      end
    end
  end

  logic [WINDOW_SLOTS-1:0][6:0] window;
  logic                         window_clock;

  rip_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int k = 0; k < WINDOW_SLOTS; k++) begin
      window[k] <= turn[5][k];
    end
  end

  // The code's use of each slot is decoded as it is registered, so the decoders start from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_dense <= 1'b0;
      window_use <= '0;
    end else if (window_enable) begin
      window_dense <= (read_code == DENSE);
      for (int k = 0; k < 18; k++) begin
        window_use[k] <= (read_code != DENSE) && (read_code > 5'(k));
      end
    end
  end

  // DENSE MASK AND OFFSETS
  assign window_mask = 128'(window);

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      window_offsets[k] = window[k];
    end
  end

endmodule
