// Snap entry, converters and converter stage of the vertex path.
// The entry register takes the next one or two vertices in order, from the input register when both vertex
// queues and their read ports are empty and otherwise from the read ports. Even vertices stay in position 0 and
// odd ones in position 1 from the queues to the slots, so no data crosses positions after the entry. The
// converter stage writes the position buffer oldest first and takes a new entry only once it has written every
// vertex it holds.

module pcu_snap (
  input  logic         clk,
  input  logic         vertex_clk,
  input  logic         reset_n,
  input  logic         vertex_tick,

  input  logic [1:0]   in_valid,
  input  logic [127:0] in_data,
  output logic         in_bypass,

  input  logic [6:0]   queue_level0,
  input  logic [6:0]   queue_level1,
  input  logic [63:0]  queue_data0,
  input  logic [63:0]  queue_data1,
  output logic         queue_pop0,
  output logic         queue_pop1,

  output logic [1:0]   snap_valid,
  output logic [91:0]  snap_vertices,
  output logic [7:0]   snap_slots,
  output logic         snap_older,
  input  logic [1:0]   snap_accept,
  input  logic         snap_drained,
  input  logic         release_ready,

  output logic         present,
  output logic         wake
);

  // binary32 to s14.8 with round to nearest even, first half, result {nan, guard, increment, base}
  function automatic logic [24:0] snap_coordinate(input logic [31:0] number);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [23:0] mantissa;
    logic        is_nan;
    logic        too_large;
    logic        in_range;
    logic [22:0] window_low;
    logic [9:0]  window_high;
    logic [21:0] whole;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic        guard;
    logic [21:0] base;

    sign     = number[31];
    exponent = number[30:23];
    fraction = number[22:0];
    mantissa = {1'b1, fraction};

    is_nan    = (exponent == 8'hFF) & (fraction != 23'd0);
    too_large = (exponent >= 8'd141) & !is_nan;
    in_range  = (exponent >= 8'd118) & (exponent <= 8'd140);

    // The value is 1.fraction * 2^(exponent - 119) in units of 1/256. We shift by the low five exponent
    // bits only, and exponent bit 7 picks the window that holds the whole part, so no adder precedes the shifter.
    window_low  = 23'(({31'd0, mantissa} << exponent[4:0]) >> 13);
    window_high = 10'(({31'd0, mantissa} << exponent[4:0]) >> 45);
    if (exponent[7]) begin
      whole     = window_low[22:1];
      round_bit = window_low[0];
    end else begin
      whole     = {13'd0, window_high[9:1]};
      round_bit = window_high[0];
    end

    // Sticky bits straight from the mantissa, beside the shifter
    sticky = 1'b0;
    for (int j = 0; j < 24; j++) begin
      if (exponent[7] ? (6'(j) + {1'b0, exponent[4:0]} <= 6'd12) : (6'(j) + {1'b0, exponent[4:0]} <= 6'd44)) begin
        sticky = sticky | mantissa[j];
      end
    end

    if (!in_range) begin
      whole     = 22'd0;
      round_bit = 1'b0;
    end
    round_up = round_bit & (sticky | whole[0]);

    // Guard band on the rounded magnitude, also from the mantissa. Only exponents 139 and 140 can round to
    // 2^21 or beyond, and 2^21 itself is still in range when negative. At 139 an all-ones whole part has an
    // odd LSB, so a tie rounds up as well.
    if (sign) begin
      guard = too_large | ((exponent == 8'd140) & ((|fraction[22:2]) | (fraction[1] & fraction[0])));
    end else begin
      guard = too_large | (exponent == 8'd140) | ((exponent == 8'd139) & (&fraction[22:2]));
    end

    // Negation is folded into the rounding increment, which is left to the second half
    if (is_nan) begin
      base = 22'd0;
    end else if (guard) begin
      base = sign ? 22'h200000 : 22'h1FFFFF;
    end else begin
      base = sign ? ~whole : whole;
    end

    snap_coordinate = {is_nan, guard & !is_nan, !is_nan & !guard & (sign ^ round_up), base};
  endfunction

  // Second half, after the converter stage register
  function automatic logic [21:0] finish_coordinate(input logic [22:0] half);
    if (half[22]) begin
      finish_coordinate = half[21:0] + 22'd1;
    end else begin
      finish_coordinate = half[21:0];
    end
  endfunction

  logic [1:0]   entry_valid_q;
  logic [127:0] entry_data_q;
  logic [3:0]   entry_number_q;
  logic [3:0]   entry_count_q;
  logic [1:0]   read_valid_q;

  logic [1:0]   stage_valid_q;
  logic [95:0]  stage_vertices_q;
  logic [7:0]   stage_slots_q;
  logic         stage_older_q;

  logic         entry_any;
  logic         entry_move;
  logic         entry_free;
  logic         queues_empty;
  logic         older;
  logic         take_queue;
  logic         take_younger;
  logic [1:0]   taken;
  logic         entry_load;
  logic [1:0]   load_valid;
  logic [127:0] load_data;
  logic [2:0]   load_count;
  logic [95:0]  converted;
  logic [3:0]   number_next;
  logic         stalled;
  logic         stuck;

  assign entry_any    = |entry_valid_q;
  assign entry_move   = entry_any & snap_drained & vertex_tick;
  assign entry_free   = !entry_any | entry_move;
  assign queues_empty = (queue_level0 == 7'd0) & (queue_level1 == 7'd0) & !(|read_valid_q);

  // Entry sources: queue read ports in order, or the input register when the queues are empty
  assign older        = entry_count_q[0];
  assign take_queue   = entry_free & read_valid_q[older];
  assign take_younger = take_queue & read_valid_q[!older];
  assign in_bypass    = entry_free & in_valid[0] & queues_empty;
  assign entry_load   = take_queue | in_bypass;

  assign taken[0] = take_queue & (!older | take_younger);
  assign taken[1] = take_queue & (older | take_younger);

  // The data source is chosen from registers alone; the late take decision only enables the load
  always_comb begin
    if (read_valid_q[older]) begin
      load_data = {queue_data1, queue_data0};
    end else if (older) begin
      load_data = {in_data[63:0], in_data[127:64]};
    end else begin
      load_data = in_data;
    end
  end

  always_comb begin
    if (take_queue) begin
      load_valid = taken;
      load_count = {1'b0, take_younger, !take_younger};
    end else if (older) begin
      load_valid = {in_valid[0], in_valid[1]};
      load_count = {1'b0, in_valid[1], !in_valid[1]};
    end else begin
      load_valid = in_valid;
      load_count = {1'b0, in_valid[1], !in_valid[1]};
    end
  end

  // Entry register, free clock behind its load enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q  <= 2'b00;
      entry_number_q <= 4'd0;
      entry_count_q  <= 4'd0;
    end else if (entry_load) begin
      entry_valid_q  <= load_valid;
      entry_number_q <= entry_count_q;
      entry_count_q  <= entry_count_q + {1'b0, load_count};
    end else if (entry_move) begin
      entry_valid_q  <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_data_q <= load_data;
    end
  end

  // Queue reads, one per queue whose read port is free after this edge
  assign queue_pop0 = (queue_level0 != 7'd0) & (!read_valid_q[0] | taken[0]);
  assign queue_pop1 = (queue_level1 != 7'd0) & (!read_valid_q[1] | taken[1]);

  // A read happens only on a vertex section edge; the read port then holds the word until taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 2'b00;
    end else begin
      read_valid_q[0] <= (read_valid_q[0] & !taken[0]) | (queue_pop0 & vertex_tick);
      read_valid_q[1] <= (read_valid_q[1] & !taken[1]) | (queue_pop1 & vertex_tick);
    end
  end

  // Converters, first half into the stage register as {nan, guard, y increment, y, x increment, x}
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [24:0] x;
      logic [24:0] y;
      x = snap_coordinate(entry_data_q[64*p +: 32]);
      y = snap_coordinate(entry_data_q[64*p + 32 +: 32]);
      converted[48*p +: 48] = {x[24] | y[24], x[23] | y[23], y[22:0], x[22:0]};
    end
  end

  // Converter stage on the vertex section clock
  assign number_next = entry_number_q + 4'd1;

  always_ff @(posedge vertex_clk) begin
    if (!reset_n) begin
      stage_valid_q <= 2'b00;
    end else if (entry_any & snap_drained) begin
      stage_valid_q <= entry_valid_q;
    end else begin
      stage_valid_q <= stage_valid_q & ~snap_accept;
    end
  end

  always_ff @(posedge vertex_clk) begin
    if (entry_any & snap_drained) begin
      stage_vertices_q <= converted;
      stage_older_q    <= entry_number_q[0];
      if (entry_number_q[0]) begin
        stage_slots_q <= {entry_number_q, number_next};
      end else begin
        stage_slots_q <= {number_next, entry_number_q};
      end
    end
  end

  assign snap_valid    = stage_valid_q;
  // Converters, second half toward the slots
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      snap_vertices[46*p +: 46] = {stage_vertices_q[48*p + 46 +: 2],
                                   finish_coordinate(stage_vertices_q[48*p + 23 +: 23]),
                                   finish_coordinate(stage_vertices_q[48*p +: 23])};
    end
  end
  assign snap_slots    = stage_slots_q;
  assign snap_older    = stage_older_q;

  // Section wake
  // A stage whose oldest vertex waits for its slot needs no edge while nothing behind it can move without one
  // and no gather that could release the slot can come (release_ready: a descriptor present, the shadows valid
  // and the store with credit). Otherwise the section stays awake, so that a vertex takes its slot at the
  // slot's release edge. A release after a sleep raises wake again through the free-running full bits.
  assign present = in_valid[0] | (queue_level0 != 7'd0) | (queue_level1 != 7'd0) | (|read_valid_q)
                 | entry_any | (|stage_valid_q);
  assign stalled = (|stage_valid_q) & !(|snap_accept);
  assign stuck   = stalled & !in_valid[0] & (entry_any | !(|read_valid_q))
                 & ((queue_level0 == 7'd0) | read_valid_q[0])
                 & ((queue_level1 == 7'd0) | read_valid_q[1]);
  assign wake    = present & (!stuck | release_ready);

endmodule
