// Shared sizes and record layout of the rasterizer.
package rip_pkg;

  // SIZES
  localparam int LINE_PIXELS = 8192;
  localparam int BEAT_PIXELS = 128;
  localparam int LINE_BEATS = LINE_PIXELS / BEAT_PIXELS;
  localparam int MAX_SPANS = 64;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_BANDS = 256;
  localparam int LINES_PER_LANE = 4;                // lines of one band that a lane owns

  // RECORD AS STORED AND BROADCAST
  typedef struct packed {
    logic [12:0] first_line;
    logic [12:0] last_line;
    logic        dark;                              // 1 dark (union), 0 clear (subtract)
    logic [20:0] x_left;                            // unsigned 13.8 at first_line
    logic [20:0] x_right;                           // unsigned 13.8 at first_line
    logic [21:0] slope_left;                        // signed, 8 + shift fraction bits
    logic [21:0] slope_right;
  } record_t;

  // DISPATCH TO LANES
  typedef struct packed {
    logic        band_end;                          // marker that closes the band
    logic        frame_last;                        // with band_end: last band of the frame
    logic [7:0]  band;
    record_t     record;
    logic [3:0]  shift;                             // slope_shift of the record's height
    logic [35:0] base_left;                         // slope_left * (band_first_line - first_line), signed
    logic [35:0] base_right;
  } lane_msg_t;

  // STORED SPAN
  typedef struct packed {
    logic [3:0]  unused;
    logic [13:0] span_end;                          // exclusive, 0 to 8192
    logic [13:0] span_start;                        // 0 to 8191
  } span_t;

  // Fraction bits added to a slope: floor(log2(last - first)), 0 for a one-line record.
  function automatic logic [3:0] slope_shift(input logic [12:0] height);
    logic [3:0] shift;
    shift = 4'd0;
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      if (height[bit_index]) begin
        shift = 4'(bit_index);
      end
    end
    return shift;
  endfunction

endpackage
