// Self-checking top-level testbench of pcu
`timescale 1ns / 1ps

module pcu_tb;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;

  logic geo_vtx_valid = 1'b0;
  logic geo_vtx_ready;
  logic [1:0] geo_vtx_mask = '0;
  logic [127:0] geo_vtx_data = '0;
  logic geo_prim_valid = 1'b0;
  logic geo_prim_ready;
  logic [1:0] geo_prim_mask = '0;
  logic [61:0] geo_prim_data = '0;

  logic [1:0] rast_valid;
  logic [1023:0] rast_record;
  logic rast_ready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .geo_vtx_valid(geo_vtx_valid),
    .geo_vtx_ready(geo_vtx_ready),
    .geo_vtx_mask(geo_vtx_mask),
    .geo_vtx_data(geo_vtx_data),
    .geo_prim_valid(geo_prim_valid),
    .geo_prim_ready(geo_prim_ready),
    .geo_prim_mask(geo_prim_mask),
    .geo_prim_data(geo_prim_data),
    .rast_valid(rast_valid),
    .rast_record(rast_record),
    .rast_ready(rast_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // hready is this slave's own, except in cycles where another slave's wait state is modelled
  logic other_slave_ready = 1'b1;
  assign ahb_hready = ahb_hreadyout & other_slave_ready;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8888;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.3733;

  // fixed figures of the interface
  localparam real COMPUTE_RESET_NS = 16.0;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int LATENCY_LIMIT = 13;

  // register map
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_CULL_MODE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_PRIM_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_SURVIVOR_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_SCISSOR = 12'h100;
  localparam logic [31:0] SCISSOR_RESET = 32'h1FFF2000;
  localparam int REGISTERS = 18;

  // case files
  localparam int MAX_VERTEX_BEATS = 4096;
  localparam int MAX_PRIM_BEATS = 4096;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_PHASES = 256;
  localparam int MAX_DESCRIPTORS = 2 * MAX_PRIM_BEATS;

  localparam int PHASE_WAIT_IDLE = 1;
  localparam int PHASE_HELD = 2;

  // vertex beat: data 127:0, mask 129:128, gap 143:136, phase 159:144, aligned 160
  // descriptor beat: data 61:0, mask 63:62, vertex beat needed 79:64, gap 87:80, phase 103:88, aligned 104,
  // rate window 105, latency probe in its last descriptor 106, outside the promises 107, tag of descriptor 0
  // 127:112
  // record: record 511:0, tag 527:512
  // segment: ten 32-bit fields (vertex beats, descriptor beats, records, counts, phases)
  // phase: flags 31:0, then the 18 RW registers in copy order
  logic [167:0] vertex_mem [0:MAX_VERTEX_BEATS-1];
  logic [127:0] prim_mem [0:MAX_PRIM_BEATS-1];
  logic [527:0] record_mem [0:MAX_RECORDS-1];
  logic [319:0] segment_mem [0:MAX_SEGMENTS];
  logic [607:0] phase_mem [0:MAX_PHASES-1];
  int segment_count;
  int phase_prim_end [0:MAX_PHASES-1];
  int phase_vertex_end [0:MAX_PHASES-1];

  // failure and pass

  // The first failure ends the run. Other processes may still run in the same time step, so they print
  // through note(), which stays silent once the run has failed.
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, reason);
      $display("BENCH FAIL");
      $finish;
    end
    forever begin
      #1000.0;
    end
  endtask

  task automatic note(input string text);
    if (!failed) begin
      $display("%s", text);
    end
  endtask

  function automatic int beat_descriptors(input logic [1:0] mask);
    return mask == 2'b11 ? 2 : (mask == 2'b01 ? 1 : 0);
  endfunction

  function automatic int unsigned field(input logic [319:0] word, input int index);
    return word[32*index +: 32];
  endfunction

  // random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned rnd_range(input int unsigned low, input int unsigned high);
    return low + rnd() % (high - low + 1);
  endfunction

  // clocks
  initial begin : compute_clock
    real edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin : fabric_clock
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  int edge_count = 0;
  realtime last_progress = 0.0;

  always @(posedge clk) edge_count++;

  // stream state

  int vertex_next;
  int vertex_end;
  int prim_next;
  int prim_end;
  int phase_open;
  bit streams_on = 1'b0;
  int vertex_wait = 0;
  int prim_wait = 0;
  int vertex_extra_gap = 0;
  int prim_extra_gap = 0;
  bit random_gaps = 1'b0;
  bit garbage_data = 1'b1;
  int vertex_beats_taken = 0;
  int prim_beats_taken = 0;
  int descriptors_taken = 0;
  int take_edge [0:MAX_DESCRIPTORS-1];

  int record_next = 0;
  int record_end = 0;
  int records_taken = 0;
  int current_segment = -1;

  // rast_ready pattern
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_burst = 0;
  bit ready_vary = 1'b0;

  // throughput windows over a range of descriptor beats
  int window_first = -1;
  int window_last = -1;
  bit window_started = 1'b0;
  bit window_done = 1'b0;
  int window_cycles = 0;
  int window_descriptors = 0;
  int window_beats = 0;
  int window_valid_low = 0;
  int window_stalls = 0;
  realtime window_from_ns;
  realtime window_to_ns;

  // latency over a range of descriptor tags, for descriptors taken from a given edge on
  int latency_max = -1;
  int latency_count = 0;
  bit latency_tracking = 1'b0;
  int latency_tag_first = 0;
  int latency_tag_last = MAX_DESCRIPTORS - 1;
  int latency_from_edge = 0;

  // idle windows of the workload run
  bit idle_empty_window = 1'b0;
  bit idle_stalled_window = 1'b0;

  // drain measurement
  bit drain_active = 1'b0;
  int drain_edges = 0;
  int drain_records [0:63];

  // output history for the hold checks
  logic [1:0] previous_valid = '0;
  logic [1023:0] previous_record = '0;
  bit previous_ready = 1'b0;
  bit previous_usable = 1'b0;
  bit [1:0] slot_defined = '0;

  // reset observation
  bit compute_reset_edge = 1'b0;
  bit compute_reset_seen = 1'b0;
  int compute_quiet_edges = 0;
  int fabric_low_edges = 0;
  int fabric_quiet_edges = 0;
  int ready_low_run = 0;

  // The copy of 18 registers through a four-phase handshake takes far longer than 100 clk cycles, so the
  // geometry ports stay closed at least that long after either reset.
  localparam int COPY_EDGES_AT_LEAST = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      compute_reset_edge = 1'b1;
      compute_reset_seen = 1'b1;
      compute_quiet_edges = COPY_EDGES_AT_LEAST;
    end else if (compute_quiet_edges > 0) begin
      compute_quiet_edges--;
    end
    if (!hresetn) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 8) begin
        fabric_quiet_edges = COPY_EDGES_AT_LEAST;
      end
    end else begin
      fabric_low_edges = 0;
      if (fabric_quiet_edges > 0) begin
        fabric_quiet_edges--;
      end
    end
  end

  // output checks, stream drivers and the record checker, once per clk cycle
  always @(negedge clk) begin : compute_side
    bit vertex_offer;
    bit prim_offer;
    bit vertex_taken;
    bit prim_taken;
    bit ready_now;
    logic [167:0] vertex_word;
    logic [127:0] prim_word;
    int dependency;
    bit dependency_met;
    bit [1:0] new_offer;
    int taken_now;

    // outputs known after reset
    if (compute_reset_seen) begin
      if ($isunknown({geo_vtx_ready, geo_prim_ready, rast_valid})) begin
        fail($sformatf("unknown control output: geo_vtx_ready %b geo_prim_ready %b rast_valid %b", geo_vtx_ready,
                       geo_prim_ready, rast_valid));
      end
      if (rast_valid == 2'b10) begin
        fail("rast_valid[1] without rast_valid[0]");
      end
    end

    // quiet from the first edge of a compute reset until the copy after it can have finished
    if (compute_quiet_edges > 0 && (geo_vtx_ready !== 1'b0 || geo_prim_ready !== 1'b0 || rast_valid !== 2'b00)) begin
      fail($sformatf("compute reset: geo_vtx_ready %b geo_prim_ready %b rast_valid %b", geo_vtx_ready,
                     geo_prim_ready, rast_valid));
    end

    // the fabric reset closes both geometry ports once the compute side has seen it, until the copy
    if (fabric_quiet_edges > 0 && (geo_vtx_ready !== 1'b0 || geo_prim_ready !== 1'b0)) begin
      fail($sformatf("fabric reset: geo_vtx_ready %b geo_prim_ready %b", geo_vtx_ready, geo_prim_ready));
    end

    // hold while rast_ready is low, and slot bits only change with a new record
    if (previous_usable && rst_n && !compute_reset_edge) begin
      if (!previous_ready && (rast_valid !== previous_valid || rast_record !== previous_record)) begin
        fail($sformatf("outputs changed while rast_ready was low: rast_valid %b to %b", previous_valid,
                       rast_valid));
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_defined[s] && rast_record[512*s +: 512] !== previous_record[512*s +: 512]) begin
          if (!(rast_valid[s] && (previous_ready || !previous_valid[s]))) begin
            fail($sformatf("slot %0d record bits changed without a new record", s));
          end
        end
      end
    end
    if (!rst_n || compute_reset_edge) begin
      slot_defined = '0;
    end

    // new offers, for the latency figure
    new_offer = '0;
    for (int s = 0; s < 2; s++) begin
      if (rst_n && rast_valid[s] && (!previous_valid[s] || previous_ready || !previous_usable)) begin
        new_offer[s] = 1'b1;
      end
    end
    if (latency_tracking && rst_n) begin
      for (int s = 0; s < 2; s++) begin
        if (new_offer[s] && record_next + s < record_end) begin
          int tag;
          int latency;
          tag = int'(record_mem[record_next + s][527:512]);
          if (tag >= latency_tag_first && tag <= latency_tag_last && take_edge[tag] >= latency_from_edge) begin
            latency = edge_count - take_edge[tag];
            if (latency > latency_max) begin
              latency_max = latency;
            end
            latency_count++;
            if (latency > LATENCY_LIMIT) begin
              note($sformatf("descriptor %0d: record first offered %0d edges after the descriptor was taken", tag,
                             latency));
            end
          end
        end
      end
    end

    // rast_ready for the coming edge
    case (ready_mode)
      READY_HIGH: ready_now = 1'b1;
      READY_LOW: ready_now = 1'b0;
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
          ready_now = rast_ready;
        end else begin
          ready_now = rnd_range(0, 99) < ready_percent;
          if (rnd_range(0, 15) == 0) begin
            ready_burst = rnd_range(1, 40);
          end
          if (ready_vary && rnd_range(0, 199) == 0) begin
            ready_percent = rnd_range(10, 95);
          end
        end
      end
    endcase
    rast_ready = ready_now;

    // records taken at the coming edge
    taken_now = 0;
    if (rst_n && ready_now && compute_reset_seen) begin
      for (int s = 0; s < 2; s++) begin
        if (rast_valid[s]) begin
          check_record(rast_record[512*s +: 512], s);
          taken_now++;
        end
      end
    end
    if (drain_active) begin
      drain_records[drain_edges] = taken_now;
      drain_edges++;
      if (drain_edges == 64) begin
        drain_active = 1'b0;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (rast_valid[s] && rst_n) begin
        slot_defined[s] = 1'b1;
      end
    end
    previous_valid = rast_valid;
    previous_record = rast_record;
    previous_ready = ready_now;
    previous_usable = rst_n && compute_reset_seen;
    compute_reset_edge = 1'b0;

    // geometry beats for the coming edge
    vertex_offer = 1'b0;
    prim_offer = 1'b0;
    vertex_wait++;
    prim_wait++;
    vertex_word = '0;
    prim_word = '0;
    if (streams_on) begin
      if (vertex_next < vertex_end) begin
        vertex_word = vertex_mem[vertex_next];
        if (int'(vertex_word[159:144]) <= phase_open && vertex_wait > int'(vertex_word[143:136]) + vertex_extra_gap
            && !vertex_word[160]) begin
          vertex_offer = 1'b1;
        end
      end
      if (prim_next < prim_end) begin
        prim_word = prim_mem[prim_next];
        dependency = int'(prim_word[79:64]);
        if (int'(prim_word[103:88]) <= phase_open && prim_wait > int'(prim_word[87:80]) + prim_extra_gap) begin
          if (prim_word[104]) begin
            // aligned: the descriptor and its newest vertex in one beat
            if (dependency == vertex_next && vertex_next < vertex_end && vertex_word[160]
                && int'(vertex_word[159:144]) <= phase_open && geo_vtx_ready === 1'b1
                && geo_prim_ready === 1'b1) begin
              vertex_offer = 1'b1;
              prim_offer = 1'b1;
            end
          end else begin
            dependency_met = dependency == 32'hFFFF || dependency < vertex_next
                             || (dependency == vertex_next && vertex_offer && geo_vtx_ready === 1'b1);
            prim_offer = dependency_met;
          end
        end
      end
    end

    geo_vtx_valid = vertex_offer;
    geo_prim_valid = prim_offer;
    if (vertex_offer) begin
      geo_vtx_mask = vertex_word[129:128];
      geo_vtx_data = vertex_word[127:0];
    end else if (garbage_data) begin
      geo_vtx_mask = 2'(rnd());
      geo_vtx_data = {rnd(), rnd(), rnd(), rnd()};
    end
    if (prim_offer) begin
      geo_prim_mask = prim_word[63:62];
      geo_prim_data = prim_word[61:0];
    end else if (garbage_data) begin
      geo_prim_mask = 2'(rnd());
      geo_prim_data = {30'(rnd()), rnd()};
    end

    vertex_taken = vertex_offer && geo_vtx_ready === 1'b1;
    prim_taken = prim_offer && geo_prim_ready === 1'b1;

    // throughput window
    if (window_first >= 0 && !window_done) begin
      if (!window_started && prim_offer && prim_next == window_first) begin
        window_started = 1'b1;
        window_from_ns = $realtime;
      end
      if (window_started) begin
        window_cycles++;
        if (!prim_offer) begin
          window_valid_low++;
        end else if (!prim_taken) begin
          window_stalls++;
        end
        if (prim_taken) begin
          window_beats++;
          window_descriptors += beat_descriptors(prim_word[63:62]);
          if (prim_next == window_last) begin
            window_done = 1'b1;
            window_to_ns = $realtime;
          end
        end
      end
    end

    if (vertex_taken) begin
      vertex_next++;
      vertex_wait = 0;
      vertex_beats_taken++;
      vertex_extra_gap = random_gaps ? (rnd_range(0, 3) == 0 ? rnd_range(1, 6) : 0) : 0;
      last_progress = $realtime;
    end
    if (prim_taken) begin
      int tag;
      tag = int'(prim_word[127:112]);
      take_edge[tag] = edge_count + 1;
      take_edge[tag + 1] = edge_count + 1;
      descriptors_taken += beat_descriptors(prim_word[63:62]);
      prim_next++;
      prim_wait = 0;
      prim_beats_taken++;
      prim_extra_gap = random_gaps ? (rnd_range(0, 3) == 0 ? rnd_range(1, 6) : 0) : 0;
      last_progress = $realtime;
    end

    // both geometry ports full, for the stall windows
    if (geo_vtx_ready === 1'b0 && geo_prim_ready === 1'b0) begin
      ready_low_run++;
    end else begin
      ready_low_run = 0;
    end
  end

  task automatic check_record(input logic [511:0] record, input int slot);
    logic [511:0] expected;
    int tag;
    if (record_next >= record_end) begin
      fail($sformatf("extra record in slot %0d (segment %0d, %0d records expected): %h", slot, current_segment,
                     record_end - (current_segment >= 0 ? int'(field(segment_mem[current_segment + 1], 4)) : 0),
                     record));
    end
    expected = record_mem[record_next][511:0];
    tag = int'(record_mem[record_next][527:512]);
    if (record !== expected) begin
      note($sformatf("record %0d of the case (descriptor %0d) in slot %0d", record_next, tag, slot));
      note($sformatf("  expected %h", expected));
      note($sformatf("  received %h", record));
      describe_difference(expected, record);
      fail("record mismatch");
    end
    record_next++;
    records_taken++;
    last_progress = $realtime;
  endtask

  task automatic describe_difference(input logic [511:0] expected, input logic [511:0] received);
    string names [0:18];
    int lows [0:18];
    int widths [0:18];
    names = '{"A0", "B0", "outer0", "inner0", "A1", "B1", "outer1", "inner1", "A2", "B2", "outer2", "inner2",
              "x_low", "x_high", "y_low", "y_high", "order", "scissor", "flags"};
    lows = '{0, 23, 46, 93, 140, 163, 186, 233, 280, 303, 326, 373, 420, 434, 448, 462, 476, 488, 491};
    widths = '{23, 23, 47, 47, 23, 23, 47, 47, 23, 23, 47, 47, 14, 14, 14, 14, 12, 3, 21};
    for (int f = 0; f < 19; f++) begin
      logic [511:0] mask;
      logic [511:0] expected_field;
      logic [511:0] received_field;
      mask = (512'(1) << widths[f]) - 512'(1);
      expected_field = (expected >> lows[f]) & mask;
      received_field = (received >> lows[f]) & mask;
      if (expected_field !== received_field) begin
        note($sformatf("  field %s differs: expected %h received %h", names[f], expected_field[63:0],
                       received_field[63:0]));
      end
    end
  endtask

  // AHB master and slave checks, once per hclk cycle

  localparam int KIND_TRANSFER = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_BUSY = 2;
  localparam int KIND_UNSELECTED = 3;
  localparam int KIND_SEQUENTIAL = 4;
  localparam int KIND_OTHER_WAIT = 5;

  typedef struct {
    int id;
    int kind;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int gap;
    bit pipelined;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int ahb_issued = 0;
  int ahb_finished = 0;
  logic [31:0] ahb_result_data [0:4095];
  bit ahb_result_error [0:4095];
  bit ahb_result_aborted [0:4095];
  int ahb_result_cycles [0:4095];

  bit data_phase = 1'b0;
  ahb_request_t data_request;
  int data_cycles = 0;
  int ahb_idle_cycles = 0;
  bit previous_hresp = 1'b0;
  bit previous_hreadyout = 1'b1;
  int fabric_reset_request = 0;
  int fabric_reset_left = 0;
  int fabric_resets_driven = 0;
  bit fabric_reset_edge_seen = 1'b0;
  int fabric_low_posedges = 0;
  int address_sampled_id = -1;

  always @(negedge hclk) begin : fabric_side
    ahb_request_t request;
    bit issued;

    // fabric reset requested by a test, driven like a synchronous reset
    if (fabric_reset_request > 0 && fabric_reset_left == 0) begin
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
    end
    if (fabric_reset_left > 0) begin
      hresetn = 1'b0;
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        fabric_resets_driven++;
      end
      if (data_phase) begin
        ahb_result_aborted[data_request.id % 4096] = 1'b1;
        ahb_result_error[data_request.id % 4096] = 1'b0;
        ahb_result_data[data_request.id % 4096] = '0;
        data_phase = 1'b0;
        ahb_finished++;
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_idle_cycles = 0;
      if (fabric_low_posedges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)) begin
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      previous_hresp = 1'b0;
      previous_hreadyout = 1'b1;
    end else begin
      hresetn = 1'b1;

      // slave response checks
      if (fabric_reset_edge_seen) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          fail($sformatf("unknown AHB control output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
        if (ahb_hresp && !data_phase) begin
          fail("hresp high outside a data phase");
        end
        if (!data_phase && !ahb_hreadyout) begin
          fail("hreadyout low with no access in its data phase");
        end
        if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response without its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
          fail("ERROR response without its first cycle");
        end
        if (ahb_hrdata !== '0 && !(data_phase && !data_request.write && ahb_hreadyout && !ahb_hresp)) begin
          fail($sformatf("hrdata %h outside the last cycle of a read that ends OKAY", ahb_hrdata));
        end
      end

      // data phase
      if (data_phase) begin
        data_cycles++;
        ahb_hwdata = data_request.write ? data_request.data : (garbage_data ? rnd() : ahb_hwdata);
        if (data_cycles == 1 && ahb_hreadyout) begin
          fail($sformatf("access to %h without a wait state", data_request.address));
        end
        if (ahb_hreadyout) begin
          ahb_result_error[data_request.id % 4096] = ahb_hresp;
          ahb_result_data[data_request.id % 4096] = ahb_hrdata;
          ahb_result_aborted[data_request.id % 4096] = 1'b0;
          ahb_result_cycles[data_request.id % 4096] = data_cycles;
          data_phase = 1'b0;
          ahb_finished++;
          last_progress = $realtime;
        end
      end else if (garbage_data) begin
        ahb_hwdata = rnd();
      end

      // address phase
      issued = 1'b0;
      other_slave_ready = 1'b1;
      ahb_idle_cycles++;
      if (ahb_hreadyout === 1'b1 && ahb_queue.size() > 0 && ahb_idle_cycles > ahb_queue[0].gap) begin
        request = ahb_queue.pop_front();
        issued = 1'b1;
        ahb_idle_cycles = 0;
        drive_address(request);
        if (request.kind == KIND_TRANSFER || request.kind == KIND_SEQUENTIAL) begin
          data_phase = 1'b1;
          data_request = request;
          data_cycles = 0;
          address_sampled_id = request.id;
        end else begin
          ahb_result_error[request.id % 4096] = 1'b0;
          ahb_result_aborted[request.id % 4096] = 1'b0;
          ahb_finished++;
        end
      end else if (ahb_hreadyout !== 1'b1 && ahb_queue.size() > 0 && ahb_queue[0].pipelined) begin
        // the next address waits on the bus through the wait states
        drive_address(ahb_queue[0]);
      end
      if (!issued && !(ahb_hreadyout !== 1'b1 && ahb_queue.size() > 0 && ahb_queue[0].pipelined)) begin
        ahb_htrans = 2'b00;
        if (garbage_data) begin
          ahb_hsel = 1'(rnd());
          ahb_haddr = 12'(rnd());
          ahb_hwrite = 1'(rnd());
          ahb_hsize = 3'(rnd());
        end else begin
          ahb_hsel = 1'b0;
        end
      end

      previous_hresp = ahb_hresp;
      previous_hreadyout = ahb_hreadyout;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_edge_seen = 1'b1;
      fabric_low_posedges++;
    end else begin
      fabric_low_posedges = 0;
    end
  end

  task automatic drive_address(input ahb_request_t request);
    ahb_haddr = request.address;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    case (request.kind)
      KIND_TRANSFER: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
      end
      KIND_SEQUENTIAL: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b11;
      end
      KIND_IDLE: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
      end
      KIND_BUSY: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b01;
      end
      KIND_OTHER_WAIT: begin
        // a selected NONSEQ while hready is low starts nothing
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        other_slave_ready = 1'b0;
      end
      default: begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
      end
    endcase
  endtask

  function automatic int ahb_push(input int kind, input bit write, input logic [11:0] address,
                                  input logic [31:0] data, input logic [2:0] size = 3'd2, input int gap = 0,
                                  input bit pipelined = 1'b0);
    ahb_request_t request;
    request.id = ahb_issued;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.gap = gap;
    request.pipelined = pipelined;
    ahb_queue.push_back(request);
    ahb_issued++;
    return request.id;
  endfunction

  task automatic ahb_wait(input int id);
    wait (ahb_finished > id);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_push(KIND_TRANSFER, write, address, data, size);
    ahb_wait(id);
    if (ahb_result_aborted[id % 4096]) begin
      fail($sformatf("AHB access to %h cut by a fabric reset the test did not place", address));
    end
    read_data = ahb_result_data[id % 4096];
    error = ahb_result_error[id % 4096];
  endtask

  task automatic ahb_write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    ahb_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write of %h to %h ended ERROR", data, address));
    end
    mirror_write(address, data);
  endtask

  task automatic ahb_read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("read of %h ended ERROR", address));
    end
  endtask

  task automatic ahb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, input logic [31:0] expect_data = '0,
                            input logic [2:0] size = 3'd2);
    logic [31:0] read_data;
    bit error;
    ahb_access(write, address, data, read_data, error, size);
    if (error !== expect_error) begin
      fail($sformatf("%s of %h (hsize %0d) ended %s", write ? "write" : "read", address, size,
                     error ? "ERROR" : "OKAY"));
    end
    if (!write && !error && read_data !== expect_data) begin
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, expect_data));
    end
    if (write && !error) begin
      mirror_write(address, data);
    end
  endtask

  logic [11:0] pattern_unmapped [0:9] = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h800,
                                          12'hFFC, 12'h0F8};

  // register mirror of the fabric registers, in copy order

  logic [31:0] mirror [0:REGISTERS-1];

  function automatic logic [11:0] register_address(input int index);
    if (index == 0) return ADDRESS_CONTROL;
    if (index == 1) return ADDRESS_CULL_MODE;
    return ADDRESS_SCISSOR + 12'(4 * (index - 2));
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    if (index == 0) return 32'h1;
    if (index == 1) return 32'h7;
    return 32'h3FFF3FFF;
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    if (index <= 1) return 32'h1;
    return SCISSOR_RESET;
  endfunction

  function automatic int register_index(input logic [11:0] address);
    for (int i = 0; i < REGISTERS; i++) begin
      if (register_address(i) == address) return i;
    end
    return -1;
  endfunction

  task automatic mirror_write(input logic [11:0] address, input logic [31:0] data);
    int index;
    index = register_index(address);
    if (index >= 0) begin
      mirror[index] = data & register_mask(index);
    end
  endtask

  task automatic mirror_reset();
    for (int i = 0; i < REGISTERS; i++) begin
      mirror[i] = register_reset(i);
    end
  endtask

  task automatic check_registers();
    logic [31:0] value;
    for (int i = 0; i < REGISTERS; i++) begin
      ahb_read_ok(register_address(i), value);
      if (value !== mirror[i]) begin
        fail($sformatf("register %h reads %h, expected %h", register_address(i), value, mirror[i]));
      end
    end
  endtask

  function automatic logic [31:0] phase_register(input int phase, input int index);
    return phase_mem[phase][32 * (index + 1) +: 32];
  endfunction

  task automatic program_phase(input int phase);
    for (int i = 0; i < REGISTERS; i++) begin
      if (phase_register(phase, i) !== mirror[i]) begin
        ahb_write_ok(register_address(i), phase_register(phase, i));
      end
    end
  endtask

  // STATUS polling
  task automatic wait_idle();
    logic [31:0] value;
    bit error;
    forever begin
      ahb_access(1'b0, ADDRESS_STATUS, '0, value, error);
      if (!error && value[0] && value[1]) break;
      repeat (4) @(negedge hclk);
    end
  endtask

  task automatic wait_copy();
    logic [31:0] value;
    bit error;
    forever begin
      ahb_access(1'b0, ADDRESS_STATUS, '0, value, error);
      if (!error && value[1]) break;
      repeat (2) @(negedge hclk);
    end
  endtask

  task automatic check_counts(input int segment);
    logic [31:0] value;
    ahb_read_ok(ADDRESS_PRIM_COUNT, value);
    if (value !== field(segment_mem[segment + 1], 6)) begin
      fail($sformatf("PRIM_COUNT %0d, model %0d", value, field(segment_mem[segment + 1], 6)));
    end
    ahb_read_ok(ADDRESS_SURVIVOR_COUNT, value);
    if (value !== field(segment_mem[segment + 1], 7)) begin
      fail($sformatf("SURVIVOR_COUNT %0d, model %0d", value, field(segment_mem[segment + 1], 7)));
    end
    ahb_read_ok(ADDRESS_STATUS, value);
    if (value !== 32'h3) begin
      fail($sformatf("STATUS %h when idle, expected 3", value));
    end
  endtask

  // case loading

  task automatic load_case(input string name);
    int phases;

    // $readmemh leaves the words past the end of a file as they were, so a second case in the same run would
    // find the first one's tail. Clear every memory first.
    foreach (vertex_mem[i]) vertex_mem[i] = 'x;
    foreach (prim_mem[i]) prim_mem[i] = 'x;
    foreach (record_mem[i]) record_mem[i] = 'x;
    foreach (segment_mem[i]) segment_mem[i] = 'x;
    foreach (phase_mem[i]) phase_mem[i] = 'x;

    $readmemh($sformatf("tests/cases/%s_vertex.hex", name), vertex_mem);
    $readmemh($sformatf("tests/cases/%s_prim.hex", name), prim_mem);
    $readmemh($sformatf("tests/cases/%s_record.hex", name), record_mem);
    $readmemh($sformatf("tests/cases/%s_segment.hex", name), segment_mem);
    $readmemh($sformatf("tests/cases/%s_phase.hex", name), phase_mem);
    segment_count = int'(segment_mem[0][31:0]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) begin
      fail($sformatf("case %s: unreadable segment table", name));
    end
    phases = int'(field(segment_mem[segment_count], 9));
    for (int p = 0; p < phases; p++) begin
      phase_prim_end[p] = 0;
      phase_vertex_end[p] = 0;
    end
    for (int s = 0; s < segment_count; s++) begin
      for (int b = int'(field(segment_mem[s + 1], 2)); b < int'(field(segment_mem[s + 1], 3)); b++) begin
        phase_prim_end[int'(prim_mem[b][103:88])] = b + 1;
      end
      for (int b = int'(field(segment_mem[s + 1], 0)); b < int'(field(segment_mem[s + 1], 1)); b++) begin
        phase_vertex_end[int'(vertex_mem[b][159:144])] = b + 1;
      end
      // phases without beats end where the one before them ends
      for (int p = int'(field(segment_mem[s + 1], 8)); p < int'(field(segment_mem[s + 1], 9)); p++) begin
        if (phase_prim_end[p] == 0) begin
          phase_prim_end[p] = p == int'(field(segment_mem[s + 1], 8)) ? int'(field(segment_mem[s + 1], 2))
                                                                        : phase_prim_end[p - 1];
        end
        if (phase_vertex_end[p] == 0) begin
          phase_vertex_end[p] = p == int'(field(segment_mem[s + 1], 8)) ? int'(field(segment_mem[s + 1], 0))
                                                                          : phase_vertex_end[p - 1];
        end
      end
    end
    note($sformatf("case %s: %0d segments, %0d phases", name, segment_count, phases));
  endtask

  // segments and phases

  task automatic start_segment(input int segment);
    logic [319:0] word;
    word = segment_mem[segment + 1];
    current_segment = segment;
    vertex_next = int'(field(word, 0));
    vertex_end = int'(field(word, 1));
    prim_next = int'(field(word, 2));
    prim_end = int'(field(word, 3));
    record_next = int'(field(word, 4));
    record_end = int'(field(word, 5));
    phase_open = int'(field(word, 8)) - 1;
    vertex_wait = 0;
    prim_wait = 0;
    streams_on = 1'b1;
  endtask

  // abandon the running segment at a compute reset; what was received so far was checked in order
  task automatic cut_segment();
    logic [319:0] word;
    word = segment_mem[current_segment + 1];
    streams_on = 1'b0;
    note($sformatf("segment %0d cut after %0d of %0d descriptor beats and %0d of %0d records", current_segment,
                   prim_next - int'(field(word, 2)), int'(field(word, 3)) - int'(field(word, 2)),
                   record_next - int'(field(word, 4)), int'(field(word, 5)) - int'(field(word, 4))));
    record_end = record_next;
  endtask

  // gaps count from the opening of the phase
  task automatic release_phase(input int phase);
    @(negedge clk);
    vertex_wait = 0;
    prim_wait = 0;
    phase_open = phase;
  endtask

  task automatic wait_phase_sent(input int phase);
    int prim_target;
    int vertex_target;
    prim_target = phase_prim_end[phase];
    vertex_target = phase_vertex_end[phase];
    while (prim_next < prim_target || vertex_next < vertex_target) begin
      @(negedge clk);
    end
  endtask

  task automatic open_phase(input int phase);
    int flags;
    flags = int'(phase_mem[phase][31:0]);
    if (phase > 0 && phase - 1 >= int'(field(segment_mem[current_segment + 1], 8))) begin
      wait_phase_sent(phase - 1);
    end
    if ((flags & PHASE_WAIT_IDLE) != 0) begin
      wait_idle();
      program_phase(phase);
    end
    release_phase(phase);
  endtask

  // open phases in order up to the first held one; returns the held phase or -1
  task automatic run_phases(output int held);
    int last;
    last = int'(field(segment_mem[current_segment + 1], 9));
    held = -1;
    for (int p = phase_open + 1; p < last; p++) begin
      if ((int'(phase_mem[p][31:0]) & PHASE_HELD) != 0) begin
        held = p;
        return;
      end
      open_phase(p);
    end
  endtask

  task automatic finish_segment(input bit counts = 1'b1);
    int last;
    last = int'(field(segment_mem[current_segment + 1], 9));
    wait_phase_sent(last - 1);

    // IDLE covers the output registers, so every record has been offered and taken once it reads 1
    wait_idle();
    if (record_next != record_end) begin
      fail($sformatf("segment %0d: %0d records missing, next expected is descriptor %0d", current_segment,
                     record_end - record_next, int'(record_mem[record_next][527:512])));
    end
    if (counts) begin
      check_counts(current_segment);
    end
    note($sformatf("segment %0d complete: %0d records", current_segment,
                   record_end - int'(field(segment_mem[current_segment + 1], 4))));
    streams_on = 1'b0;
  endtask

  // resets

  // An asynchronous edge in the same picosecond as a clock edge would make the result depend on the
  // simulator's event order, so reset edges keep 25 ps away from both clocks.
  function automatic bit near_clock_edge(input realtime t);
    real half;
    real distance;
    half = period_ns / 2.0;
    distance = t - half * $floor(t / half + 0.5);
    if (distance < 0.025 && distance > -0.025) return 1'b1;
    distance = t - HCLK_PHASE_NS - HCLK_PERIOD_NS / 2.0 * $floor((t - HCLK_PHASE_NS) / (HCLK_PERIOD_NS / 2.0) + 0.5);
    return distance < 0.025 && distance > -0.025;
  endfunction

  task automatic settle_reset_time(input real length_ns);
    while (near_clock_edge($realtime) || near_clock_edge($realtime + length_ns)) begin
      #0.03;
    end
  endtask

  task automatic compute_reset_pulse(input real length_ns = COMPUTE_RESET_NS);
    real length;
    while (near_clock_edge($realtime)) begin
      #0.03;
    end
    rst_n = 1'b0;
    if (streams_on) begin
      cut_segment();
    end
    length = length_ns;
    while (near_clock_edge($realtime + length)) begin
      length = length + 0.03;
    end
    #(length);
    rst_n = 1'b1;
  endtask

  // the fabric process drives hresetn on hclk; the request returns at once, the wait after the last low cycle
  int fabric_reset_target = 0;

  task automatic start_fabric_reset(input int cycles = FABRIC_RESET_CYCLES);
    fabric_reset_target = fabric_resets_driven + 1;
    fabric_reset_request = cycles;
  endtask

  task automatic wait_fabric_reset();
    while (fabric_resets_driven < fabric_reset_target) begin
      @(negedge hclk);
    end
    mirror_reset();
  endtask

  task automatic fabric_reset_pulse(input int cycles = FABRIC_RESET_CYCLES);
    start_fabric_reset(cycles);
    wait_fabric_reset();
  endtask

  // time at which an access must be queued for its address phase to be the first hclk cycle after rise
  localparam real HCLK_FIRST_RISE_NS = HCLK_PHASE_NS + HCLK_PERIOD_NS / 2.0;

  function automatic realtime first_cycle_queue_time(input realtime rise);
    realtime sample_time;
    sample_time = HCLK_FIRST_RISE_NS + HCLK_PERIOD_NS * $ceil((rise - HCLK_FIRST_RISE_NS) / HCLK_PERIOD_NS + 1.0e-6);
    return sample_time - HCLK_PERIOD_NS / 2.0 - 0.05;
  endfunction

  // Release rst_n at rise_time with an access in the first hclk cycle after it and, when next_segment is
  // given, the beats of that segment offered from the last nanosecond of the reset. The three events are
  // taken in time order.
  task automatic release_compute_reset(input realtime rise_time, input bit with_access, input ahb_request_t request,
                                       input int next_segment = -1);
    realtime times [0:2];
    bit pending [0:2];
    int earliest;
    times[0] = rise_time;
    times[1] = first_cycle_queue_time(rise_time);
    times[2] = rise_time - 1.0;
    pending[0] = 1'b1;
    pending[1] = with_access;
    pending[2] = next_segment >= 0;
    forever begin
      earliest = -1;
      for (int e = 0; e < 3; e++) begin
        if (pending[e] && (earliest < 0 || times[e] < times[earliest])) earliest = e;
      end
      if (earliest < 0) break;
      if (times[earliest] > $realtime) begin
        #(times[earliest] - $realtime);
      end
      pending[earliest] = 1'b0;
      case (earliest)
        0: rst_n = 1'b1;
        1: ahb_queue.push_back(request);
        default: begin
          start_segment(next_segment);
          phase_open = int'(field(segment_mem[next_segment + 1], 8));
        end
      endcase
    end
  endtask

  task automatic compute_reset_with_access(input ahb_request_t request, input int next_segment = -1);
    settle_reset_time(COMPUTE_RESET_NS);
    rst_n = 1'b0;
    if (streams_on) begin
      cut_segment();
    end
    release_compute_reset($realtime + COMPUTE_RESET_NS, 1'b1, request, next_segment);
  endtask

  task automatic wait_beats(input int target);
    while (prim_next < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_records(input int target);
    while (record_next < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_queues_full(input string what);
    for (int c = 0; c < 20000; c++) begin
      if (ready_low_run >= 64) return;
      @(negedge clk);
    end
    fail($sformatf("%s: the geometry ports never stayed closed for 64 cycles with rast_ready low", what));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // watchdog
  realtime time_limit_ns = 400000.0;

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns", time_limit_ns));
      end
      if ($realtime - last_progress > 30000.0) begin
        fail($sformatf("watchdog: no beat, record or AHB response for 30 us (descriptor beat %0d, record %0d)",
                       prim_next, record_next));
      end
    end
  end

  // initial reset: both resets at their minimum length, rst_n at a random time
  task automatic power_on_reset();
    real start_ns;
    start_ns = 2.0 + real'(rnd_range(0, 2999)) / 1000.0;
    #(start_ns);
    start_fabric_reset();
    compute_reset_pulse();
    wait_fabric_reset();
    wait (geo_prim_ready === 1'b1);
  endtask

  // runs

  task automatic test_workload();
    int held;
    real rate;
    realtime empty_from;
    realtime stalled_from;

    garbage_data = 1'b0;
    start_segment(0);
    window_first = int'(field(segment_mem[1], 2));
    window_last = phase_prim_end[int'(field(segment_mem[1], 8))] - 1;
    run_phases(held);
    if (held < 0) begin
      fail("workload case has no stall phase");
    end

    // saturated window
    wait (window_done);
    rate = real'(window_descriptors) / (2.0 * real'(window_cycles));
    note($sformatf("saturated window: %0d descriptor beats, %0d descriptors in %0d cycles, %s %0d, %s %0d",
                   window_beats, window_descriptors, window_cycles, "valid low in", window_valid_low,
                   "stalled in", window_stalls));
    note($sformatf("FIGURE cull_rate %0.4f", rate));
    note($sformatf("FIGURE load_from_ns %0.1f", window_from_ns));
    note($sformatf("FIGURE load_to_ns %0.1f", window_to_ns));

    // empty idle
    wait_idle();
    wait_clk(50);
    empty_from = $realtime;
    idle_empty_window = 1'b1;
    wait_clk(600);
    idle_empty_window = 1'b0;
    note($sformatf("FIGURE idle_empty_from_ns %0.1f", empty_from));
    note($sformatf("FIGURE idle_empty_to_ns %0.1f", $realtime));

    // stalled idle with every queue full
    ready_mode = READY_LOW;
    release_phase(held);
    wait_queues_full("stalled idle window");
    stalled_from = $realtime;
    idle_stalled_window = 1'b1;
    wait_clk(600);
    idle_stalled_window = 1'b0;
    note($sformatf("FIGURE idle_stalled_from_ns %0.1f", stalled_from));
    note($sformatf("FIGURE idle_stalled_to_ns %0.1f", $realtime));
    if (ready_low_run < 600) begin
      fail("a geometry ready rose while rast_ready was held low");
    end
    ready_mode = READY_HIGH;
    finish_segment();
  endtask

  task automatic test_latency();
    int held;
    garbage_data = 1'b1;
    latency_tracking = 1'b1;
    start_segment(0);
    run_phases(held);
    finish_segment();
    if (latency_count == 0) begin
      fail("no latency was measured");
    end
    note($sformatf("latency measured on %0d records", latency_count));
    note($sformatf("FIGURE latency_cycles %0d", latency_max));
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d edges, limit %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic test_directed();
    int held;
    int first_rate_beat;
    int last_rate_beat;
    real rate;

    first_rate_beat = -1;
    last_rate_beat = -1;
    for (int b = int'(field(segment_mem[1], 2)); b < int'(field(segment_mem[1], 3)); b++) begin
      if (prim_mem[b][105]) begin
        if (first_rate_beat < 0) first_rate_beat = b;
        last_rate_beat = b;
      end
    end
    if (seed != 1) begin
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      random_gaps = 1'b1;
      note($sformatf("seed %0d: random rast_ready and random gaps, the odd-beat rate and latency are not measured",
                     seed));
    end else begin
      window_first = first_rate_beat;
      window_last = last_rate_beat;

      // Dispatch pairs a leftover single descriptor with the next word, so odd beats keep the latency limit.
      latency_tag_first = int'(prim_mem[first_rate_beat][127:112]);
      latency_tag_last = int'(prim_mem[last_rate_beat][127:112]) + 1;
      latency_tracking = 1'b1;
    end
    start_segment(0);
    run_phases(held);
    finish_segment();
    if (seed == 1) begin
      if (!window_done) begin
        fail("the odd-beat window was not measured");
      end
      rate = real'(window_beats) / real'(window_cycles);
      note($sformatf("odd beats: %0d descriptor beats in %0d cycles (%0.3f per cycle), %s %0d, %s %0d",
                     window_beats, window_cycles, rate, "valid low in", window_valid_low, "stalled in",
                     window_stalls));
      if (rate < 0.95) begin
        fail("odd beats and single descriptors slow the descriptor port below one beat per cycle");
      end
      if (latency_count == 0) begin
        fail("no latency was measured in the odd-beat window");
      end
      note($sformatf("odd beats: latency measured on %0d records, at most %0d edges", latency_count, latency_max));
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("odd beats: latency %0d edges, limit %0d", latency_max, LATENCY_LIMIT));
      end
    end
  endtask

  localparam int STALL_BEATS = 60;
  localparam int DRAIN_EDGES = 200;

  task automatic test_backpressure();
    int held;
    int total;
    real rate;

    // stall until the store and every queue are full
    ready_mode = READY_LOW;
    start_segment(0);
    run_phases(held);
    wait_queues_full("backpressure");
    note($sformatf("store and queues full after %0d descriptors were taken", descriptors_taken));
    if (records_taken != 0) begin
      fail("records taken while rast_ready was low");
    end

    // release and measure the drain
    @(negedge clk);
    drain_edges = 0;
    drain_active = 1'b1;
    ready_mode = READY_HIGH;
    wait (!drain_active);
    total = 0;
    for (int e = 0; e < 64; e++) begin
      total += drain_records[e];
    end
    for (int e = 4; e < 64; e++) begin
      if (drain_records[e] != 2) begin
        string trace;
        trace = "";
        for (int k = 0; k < 64; k++) begin
          trace = {trace, $sformatf("%0d", drain_records[k])};
        end
        note($sformatf("records taken at each edge after release: %s", trace));
        fail($sformatf("drain: edge %0d after release took %0d records, %0d in 64 edges", e + 1, drain_records[e],
                       total));
      end
    end
    // the first four edges refill the output registers, which rast_ready alone loads
    total = 0;
    for (int e = 4; e < 64; e++) begin
      total += drain_records[e];
    end
    rate = real'(total) / 60.0;
    note($sformatf("drain: %0d records in edges 5 to 64 after release", total));
    note($sformatf("FIGURE drain_rate %0.3f", rate));

    // random rast_ready
    wait_phase_sent(held - 1);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ready_vary = 1'b1;
    release_phase(held);

    // a short stall, then the backlog drains into a sparse stream of survivors
    wait_phase_sent(held);
    wait_idle();
    ready_mode = READY_LOW;
    release_phase(held + 1);
    wait_beats(phase_prim_end[held] + STALL_BEATS);
    ready_mode = READY_HIGH;

    // A backlog drains at two records per cycle and the survivors arrive at one in two cycles, so the store is
    // empty again long before DRAIN_EDGES, and every record taken after that must meet the latency limit.
    latency_from_edge = edge_count + DRAIN_EDGES;
    latency_tracking = 1'b1;
    finish_segment();
    if (latency_count == 0) begin
      fail("no latency was measured after the drain");
    end
    note($sformatf("after the drain: latency measured on %0d records, at most %0d edges", latency_count,
                   latency_max));
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("after the drain: latency %0d edges, limit %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic test_ahb();
    int held;
    int id;
    int ids [0:15];
    logic [31:0] value;
    logic [31:0] pattern;

    // reset values
    check_registers();
    ahb_expect(1'b0, ADDRESS_STATUS, '0, 1'b0, 32'h3);
    ahb_expect(1'b0, ADDRESS_PRIM_COUNT, '0, 1'b0, 32'h0);
    ahb_expect(1'b0, ADDRESS_SURVIVOR_COUNT, '0, 1'b0, 32'h0);

    // write and read back, unused bits read 0
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < REGISTERS; i++) begin
        pattern = k == 0 ? 32'hFFFF_FFFF : (k == 1 ? 32'h0 : rnd());
        if (i == 0) pattern[0] = 1'b1;
        ahb_write_ok(register_address(i), pattern);
        ahb_expect(1'b0, register_address(i), '0, 1'b0, pattern & register_mask(i));
      end
    end
    check_registers();

    // rejected accesses change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect(1'b1, ADDRESS_CULL_MODE, 32'h6, 1'b1, '0, 3'(size));
      ahb_expect(1'b0, ADDRESS_SCISSOR + 12'h14, '0, 1'b1, '0, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect(1'b1, ADDRESS_CULL_MODE + 12'(offset), 32'h6, 1'b1);
      ahb_expect(1'b0, ADDRESS_SCISSOR + 12'(offset), '0, 1'b1);
      ahb_expect(1'b0, ADDRESS_STATUS + 12'(offset), '0, 1'b1);
    end
    foreach (pattern_unmapped[i]) begin
      ahb_expect(1'b1, pattern_unmapped[i], 32'hFFFF_FFFF, 1'b1);
      ahb_expect(1'b0, pattern_unmapped[i], '0, 1'b1);
    end
    ahb_expect(1'b1, ADDRESS_STATUS, 32'h0, 1'b1);
    ahb_expect(1'b1, ADDRESS_PRIM_COUNT, 32'h1234, 1'b1);
    ahb_expect(1'b1, ADDRESS_SURVIVOR_COUNT, 32'h1234, 1'b1);
    ahb_expect(1'b0, ADDRESS_PRIM_COUNT, '0, 1'b0, 32'h0);
    ahb_expect(1'b0, ADDRESS_SURVIVOR_COUNT, '0, 1'b0, 32'h0);
    check_registers();

    // IDLE, BUSY and unselected cycles, then back-to-back accesses with the next address held in wait states
    for (int k = 0; k < 4; k++) begin
      id = ahb_push(KIND_IDLE, 1'b1, ADDRESS_CULL_MODE, 32'h0);
      id = ahb_push(KIND_BUSY, 1'b1, ADDRESS_CULL_MODE, 32'h0);
      id = ahb_push(KIND_UNSELECTED, 1'b1, ADDRESS_CULL_MODE, 32'h0);
      id = ahb_push(KIND_UNSELECTED, 1'b0, ADDRESS_STATUS, 32'h0);
      id = ahb_push(KIND_OTHER_WAIT, 1'b1, ADDRESS_CULL_MODE, 32'h6);
      id = ahb_push(KIND_OTHER_WAIT, 1'b1, ADDRESS_SCISSOR, 32'h0);
      id = ahb_push(KIND_OTHER_WAIT, 1'b0, ADDRESS_PRIM_COUNT, 32'h0);
    end
    ahb_wait(id);
    check_registers();
    ids[0] = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h8, 32'h0123_4567, 3'd2, 0, 1'b1);
    ids[1] = ahb_push(KIND_TRANSFER, 1'b0, ADDRESS_SCISSOR + 12'h8, 32'h0, 3'd2, 0, 1'b1);
    ids[2] = ahb_push(KIND_SEQUENTIAL, 1'b0, ADDRESS_SCISSOR + 12'hC, 32'h0, 3'd2, 0, 1'b1);
    ids[3] = ahb_push(KIND_TRANSFER, 1'b1, 12'h7F0, 32'hFFFF_FFFF, 3'd2, 0, 1'b1);
    ids[4] = ahb_push(KIND_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0, 3'd2, 0, 1'b1);
    ids[5] = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_CULL_MODE, 32'h5, 3'd2, 0, 1'b1);
    ids[6] = ahb_push(KIND_TRANSFER, 1'b0, ADDRESS_CULL_MODE, 32'h0, 3'd2, 0, 1'b1);
    ids[7] = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_CULL_MODE, 32'h1, 3'd2, 0, 1'b1);
    ids[8] = ahb_push(KIND_TRANSFER, 1'b0, ADDRESS_PRIM_COUNT, 32'h0, 3'd2, 0, 1'b1);
    ids[9] = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_CULL_MODE, 32'h7, 3'd1, 0, 1'b1);
    ids[10] = ahb_push(KIND_TRANSFER, 1'b0, ADDRESS_CULL_MODE, 32'h0, 3'd2, 0, 1'b1);
    ahb_wait(ids[10]);
    mirror_write(ADDRESS_SCISSOR + 12'h8, 32'h0123_4567);
    mirror_write(ADDRESS_CULL_MODE, 32'h1);
    expect_result(ids[0], 1'b0);
    expect_result(ids[1], 1'b0, 1'b1, 32'h0123_4567 & 32'h3FFF3FFF);
    expect_result(ids[2], 1'b0, 1'b1, mirror[5]);
    expect_result(ids[3], 1'b1);
    expect_result(ids[4], 1'b0, 1'b1, 32'h3);
    expect_result(ids[5], 1'b0);
    expect_result(ids[6], 1'b0, 1'b1, 32'h5);
    expect_result(ids[7], 1'b0);
    expect_result(ids[8], 1'b0, 1'b1, 32'h0);
    expect_result(ids[9], 1'b1);
    expect_result(ids[10], 1'b0, 1'b1, 32'h1);
    check_registers();
    restore_reset_values();

    // counts against the model, with writes between reads of the compute registers
    start_segment(0);
    run_phases(held);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    begin
      bit busy_seen;
      busy_seen = 1'b0;
      for (int k = 0; k < 20; k++) begin
        ahb_read_ok(ADDRESS_PRIM_COUNT, value);
        ahb_read_ok(ADDRESS_STATUS, value);
        if (!value[1]) fail("CONFIG_VALID low during traffic");
        if (!value[0]) busy_seen = 1'b1;
      end
      if (!busy_seen) fail("STATUS.IDLE high in every read during traffic");
    end
    wait_phase_sent(held - 1);
    wait_records(phase_records_end(held - 1));
    wait_idle();
    ahb_read_ok(ADDRESS_PRIM_COUNT, value);
    if (value !== phase_prims(held - 1)) begin
      fail($sformatf("PRIM_COUNT %0d after the first phase, model %0d", value, phase_prims(held - 1)));
    end

    // ENABLE low stops both geometry ports
    ahb_write_ok(ADDRESS_CONTROL, 32'h0);
    wait_clk(6);
    release_phase(held);
    begin
      int taken_before;
      taken_before = prim_beats_taken + vertex_beats_taken;
      for (int c = 0; c < 200; c++) begin
        @(negedge clk);
        if (geo_vtx_ready !== 1'b0 || geo_prim_ready !== 1'b0) begin
          fail("a geometry ready is high with CONTROL.ENABLE low");
        end
      end
      if (prim_beats_taken + vertex_beats_taken != taken_before) begin
        fail("beats taken with CONTROL.ENABLE low");
      end
    end
    ahb_expect(1'b0, ADDRESS_STATUS, '0, 1'b0, 32'h3);
    ahb_write_ok(ADDRESS_CONTROL, 32'h1);
    finish_segment();

    // an access in the first hclk cycle after hresetn rises
    ahb_queue.push_back(make_request(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h10, 32'h0555_0AAA));
    fabric_reset_pulse();
    mirror_write(ADDRESS_SCISSOR + 12'h10, 32'h0555_0AAA);
    wait (ahb_finished >= ahb_issued);
    if (ahb_result_error[(ahb_issued - 1) % 4096]) begin
      fail("write in the first hclk cycle after hresetn rose ended ERROR");
    end
    check_registers();
    ahb_queue.push_back(make_request(KIND_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0));
    fabric_reset_pulse();
    wait (ahb_finished >= ahb_issued);
    if (ahb_result_error[(ahb_issued - 1) % 4096] || ahb_result_data[(ahb_issued - 1) % 4096] !== 32'h3) begin
      fail($sformatf("STATUS read in the first hclk cycle after hresetn rose: error %b data %h",
                     ahb_result_error[(ahb_issued - 1) % 4096], ahb_result_data[(ahb_issued - 1) % 4096]));
    end

    // accesses while the compute domain is in reset
    program_phase(held);
    streams_on = 1'b0;
    settle_reset_time(0.0);
    rst_n = 1'b0;
    repeat (6) @(negedge hclk);
    ahb_expect(1'b1, ADDRESS_CULL_MODE, phase_register(held + 1, 1), 1'b1);
    mirror_write(ADDRESS_CULL_MODE, phase_register(held + 1, 1));
    ahb_expect(1'b0, ADDRESS_CULL_MODE, '0, 1'b0, phase_register(held + 1, 1));
    ahb_expect(1'b0, ADDRESS_STATUS, '0, 1'b1);
    ahb_expect(1'b0, ADDRESS_PRIM_COUNT, '0, 1'b1);
    ahb_expect(1'b1, ADDRESS_SCISSOR, 32'h0, 1'b1);
    ahb_expect(1'b1, ADDRESS_SCISSOR, SCISSOR_RESET, 1'b1);
    mirror_write(ADDRESS_SCISSOR, SCISSOR_RESET);

    // a write in the first hclk cycle after rst_n rises still meets the compute domain in reset
    #(real'(rnd_range(0, 2500)) / 1000.0);
    settle_reset_time(3.0);
    release_compute_reset($realtime + 3.0, 1'b1, make_request(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h14,
                                                              phase_register(held + 1, 7)));
    mirror_write(ADDRESS_SCISSOR + 12'h14, phase_register(held + 1, 7));
    wait (ahb_finished >= ahb_issued);
    if (!ahb_result_error[(ahb_issued - 1) % 4096]) begin
      fail("write in the first hclk cycle after rst_n rose ended OKAY");
    end

    // and so does a read of a compute register, at the minimum reset length
    wait_copy();
    #(real'(rnd_range(0, 2500)) / 1000.0);
    compute_reset_with_access(make_request(KIND_TRANSFER, 1'b0, ADDRESS_PRIM_COUNT, 32'h0));
    wait (ahb_finished >= ahb_issued);
    if (!ahb_result_error[(ahb_issued - 1) % 4096]) begin
      fail("read of PRIM_COUNT in the first hclk cycle after rst_n rose ended OKAY");
    end
    wait_copy();
    check_registers();
    ahb_expect(1'b0, ADDRESS_PRIM_COUNT, '0, 1'b0, 32'h0);
    ahb_expect(1'b0, ADDRESS_SURVIVOR_COUNT, '0, 1'b0, 32'h0);

    // the stream after the compute reset uses the values written around it
    start_segment(1);
    release_phase(int'(field(segment_mem[2], 8)));
    finish_segment();
  endtask

  function automatic ahb_request_t make_request(input int kind, input bit write, input logic [11:0] address,
                                                input logic [31:0] data);
    ahb_request_t request;
    request.id = ahb_issued;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.size = 3'd2;
    request.data = data;
    request.gap = 0;
    request.pipelined = 1'b0;
    ahb_issued++;
    return request;
  endfunction

  task automatic expect_result(input int id, input bit error, input bit check_data = 1'b0,
                               input logic [31:0] data = '0);
    if (ahb_result_aborted[id % 4096] || ahb_result_error[id % 4096] !== error) begin
      fail($sformatf("back-to-back access %0d ended %s", id, ahb_result_error[id % 4096] ? "ERROR" : "OKAY"));
    end
    if (check_data && ahb_result_data[id % 4096] !== data) begin
      fail($sformatf("back-to-back access %0d read %h, expected %h", id, ahb_result_data[id % 4096], data));
    end
  endtask

  task automatic restore_reset_values();
    for (int i = 0; i < REGISTERS; i++) begin
      if (mirror[i] !== register_reset(i)) begin
        ahb_write_ok(register_address(i), register_reset(i));
      end
    end
  endtask

  // records and primitives of a phase, from the descriptor tags
  function automatic int phase_records_end(input int phase);
    int last_tag;
    int index;
    last_tag = int'(prim_mem[phase_prim_end[phase] - 1][127:112]) + 1;
    index = int'(field(segment_mem[current_segment + 1], 4));
    while (index < int'(field(segment_mem[current_segment + 1], 5))
           && int'(record_mem[index][527:512]) <= last_tag) begin
      index++;
    end
    return index;
  endfunction

  function automatic int phase_prims(input int phase);
    int count;
    count = 0;
    for (int b = int'(field(segment_mem[current_segment + 1], 2)); b < phase_prim_end[phase]; b++) begin
      count += beat_descriptors(prim_mem[b][63:62]);
    end
    return count;
  endfunction

  task automatic test_reset_compute();
    int held;
    int beats;
    int id;

    // traffic with a non-default configuration
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    ready_vary = 1'b1;
    random_gaps = 1'b1;
    start_segment(0);
    run_phases(held);
    beats = rnd_range(100, 300);
    wait_beats(int'(field(segment_mem[1], 2)) + beats);

    // rst_n alone at its minimum length, an access and beats in the first cycle after it
    #(real'(rnd_range(0, 2500)) / 1000.0);
    id = ahb_issued;
    compute_reset_with_access(make_request(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h30, phase_register(2, 14)),
                              1);
    mirror_write(ADDRESS_SCISSOR + 12'h30, phase_register(2, 14));
    ahb_wait(id);
    if (!ahb_result_error[id % 4096]) begin
      fail("write in the first hclk cycle after rst_n rose ended OKAY");
    end
    wait (geo_prim_ready === 1'b1);
    check_registers();
    open_phase(phase_open + 1);
    finish_segment();
  endtask

  task automatic test_reset_fabric();
    int held;
    int beats;
    int id;

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    ready_vary = 1'b1;
    start_segment(0);
    run_phases(held);

    // hresetn alone in mid-traffic, with a read in the first hclk cycle after it
    beats = rnd_range(80, 200);
    wait_beats(int'(field(segment_mem[1], 2)) + beats);
    ahb_queue.push_back(make_request(KIND_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0));
    fabric_reset_pulse();
    wait (ahb_finished >= ahb_issued);
    if (ahb_result_error[(ahb_issued - 1) % 4096] || !ahb_result_data[(ahb_issued - 1) % 4096][1]) begin
      fail($sformatf("STATUS read in the first hclk cycle after hresetn: error %b data %h",
                     ahb_result_error[(ahb_issued - 1) % 4096], ahb_result_data[(ahb_issued - 1) % 4096]));
    end
    check_registers();

    // the scissor programmed before the reset must be gone from the shadow
    open_phase(held);

    // hresetn during a write handshake
    wait_phase_sent(held);
    wait_idle();
    id = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h18, 32'h0010_3FF0);
    wait (address_sampled_id == id);
    repeat (rnd_range(1, 3)) @(negedge hclk);
    ahb_queue.push_back(make_request(KIND_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0));
    fabric_reset_pulse();
    wait (ahb_finished >= ahb_issued);
    if (!ahb_result_aborted[id % 4096]) begin
      note($sformatf("write finished before the fabric reset (%s)", ahb_result_error[id % 4096] ? "ERROR" : "OKAY"));
    end
    check_registers();
    open_phase(held + 1);
    finish_segment();

    // hresetn during the copy after a compute reset
    ahb_write_ok(ADDRESS_SCISSOR + 12'h18, 32'h0010_3FF0);
    ahb_write_ok(ADDRESS_CULL_MODE, 32'h6);
    #(real'(rnd_range(0, 2000)) / 1000.0);
    id = ahb_issued;
    compute_reset_with_access(make_request(KIND_TRANSFER, 1'b0, ADDRESS_CULL_MODE, 32'h0));
    ahb_wait(id);
    if (ahb_result_error[id % 4096] || ahb_result_data[id % 4096] !== 32'h6) begin
      fail($sformatf("read of CULL_MODE in the first hclk cycle after rst_n rose: error %b data %h",
                     ahb_result_error[id % 4096], ahb_result_data[id % 4096]));
    end
    repeat (rnd_range(2, 10)) @(negedge hclk);
    if (geo_prim_ready !== 1'b0) begin
      fail("the copy after the compute reset had already finished");
    end
    ahb_queue.push_back(make_request(KIND_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0));
    fabric_reset_pulse();
    wait (ahb_finished >= ahb_issued);
    wait_copy();
    check_registers();
    start_segment(1);
    open_phase(int'(field(segment_mem[2], 8)));
    finish_segment();
  endtask

  task automatic test_reset_both();
    int start_segment_index;
    int beats;
    int duration;
    int id;
    real offset_ns;

    // random register content and traffic in flight
    start_segment_index = seed % 4;
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    ready_vary = 1'b1;
    random_gaps = 1'b1;
    start_segment(start_segment_index);
    begin
      int held;
      run_phases(held);
    end
    beats = rnd_range(60, 220);
    wait_beats(int'(field(segment_mem[start_segment_index + 1], 2)) + beats);
    if (rnd_range(0, 1) == 1) begin
      id = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_CULL_MODE, mirror[1]);
      wait (address_sampled_id == id);
    end
    #(real'(rnd_range(0, 2500)) / 1000.0);

    // both resets at their minimum length
    start_fabric_reset();
    compute_reset_pulse();
    wait_fabric_reset();
    wait (ahb_finished >= ahb_issued);
    wait_copy();
    mirror_reset();
    check_registers();
    ahb_expect(1'b0, ADDRESS_STATUS, '0, 1'b0, 32'h3);
    ahb_expect(1'b0, ADDRESS_PRIM_COUNT, '0, 1'b0, 32'h0);
    ahb_expect(1'b0, ADDRESS_SURVIVOR_COUNT, '0, 1'b0, 32'h0);
    ready_mode = READY_HIGH;
    random_gaps = 1'b0;
    start_segment(4);
    open_phase(int'(field(segment_mem[5], 8)));
    finish_segment();

    // length of one write handshake
    id = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h18, SCISSOR_RESET);
    ahb_wait(id);
    duration = ahb_result_cycles[id % 4096];
    note($sformatf("a write takes %0d hclk cycles in its data phase", duration));

    // rst_n pulses swept over one handshake
    for (int k = 5; k < segment_count; k++) begin
      int phase;
      phase = int'(field(segment_mem[k + 1], 8));
      offset_ns = 0.2 + real'(k - 5) * real'(duration + 1) * HCLK_PERIOD_NS / real'(segment_count - 5)
                  + real'(rnd_range(0, 300)) / 1000.0;
      id = ahb_push(KIND_TRANSFER, 1'b1, ADDRESS_SCISSOR + 12'h18, phase_register(phase, 8));
      wait (address_sampled_id == id);
      @(posedge hclk);
      #(offset_ns);
      compute_reset_pulse();
      ahb_wait(id);
      mirror_write(ADDRESS_SCISSOR + 12'h18, phase_register(phase, 8));
      note($sformatf("reset %0.2f ns into the write: %s", offset_ns, ahb_result_error[id % 4096] ? "ERROR" : "OKAY"));
      wait_copy();
      ahb_expect(1'b0, ADDRESS_SCISSOR + 12'h18, '0, 1'b0, phase_register(phase, 8));
      start_segment(k);
      open_phase(phase);
      finish_segment();
    end
  endtask

  // slot reuse

  task automatic test_slot_reuse();
    int judged = 0;
    int streams = 0;
    int over = 0;
    int worst = -1;
    string broken = "";

    for (int s = 0; s < segment_count; s++) begin
      int held;
      int first_beat;
      int last_beat;
      int probe_beat;
      int first_rate_beat;
      int last_rate_beat;

      // every segment starts from both resets and the copy
      if (s > 0) begin
        start_fabric_reset();
        compute_reset_pulse();
        wait_fabric_reset();
        wait_copy();
      end

      // probe and rate window of the segment
      first_beat = int'(field(segment_mem[s + 1], 2));
      last_beat = int'(field(segment_mem[s + 1], 3)) - 1;
      probe_beat = -1;
      first_rate_beat = -1;
      last_rate_beat = -1;
      for (int b = first_beat; b <= last_beat; b++) begin
        if (prim_mem[b][106]) probe_beat = b;
        if (prim_mem[b][105]) begin
          if (first_rate_beat < 0) first_rate_beat = b;
          last_rate_beat = b;
        end
      end

      latency_tracking = 1'b0;
      latency_max = -1;
      latency_count = 0;
      if (probe_beat >= 0) begin
        latency_tag_first = int'(prim_mem[probe_beat][127:112]) + beat_descriptors(prim_mem[probe_beat][63:62]) - 1;
        latency_tag_last = latency_tag_first;
        latency_tracking = 1'b1;
      end

      // The window runs from the first offer of the stream's first beat to the edge that takes its last. The
      // descriptor queue covers the start-up, when the slots fill for the first time, so no cycle in it may
      // pass without a taken beat. The beats that release the last vertices follow it and are not counted.
      // A stream outside the promise gathers slower than the port takes beats, so we measure only its second
      // half, once the descriptor queue has filled and the port runs at the gather rate.
      if (first_rate_beat >= 0 && prim_mem[first_rate_beat][107]) begin
        first_rate_beat = (first_rate_beat + last_rate_beat + 1) / 2;
      end
      window_first = first_rate_beat;
      window_last = last_rate_beat;
      window_started = 1'b0;
      window_done = 1'b0;
      window_cycles = 0;
      window_descriptors = 0;
      window_beats = 0;
      window_valid_low = 0;
      window_stalls = 0;

      start_segment(s);
      run_phases(held);
      finish_segment();

      // latency of the probe
      if (probe_beat >= 0) begin
        int lead;
        string release_place;
        string vertex_place;
        lead = 0;
        for (int b = first_beat; b < probe_beat; b++) begin
          if (prim_mem[b][103:88] == prim_mem[probe_beat][103:88]) lead++;
        end
        if (lead == 0) begin
          release_place = "release and probe in one beat";
        end else if (lead == 1) begin
          release_place = "release 1 beat ahead of the probe";
        end else begin
          release_place = $sformatf("release %0d beats ahead of the probe", lead);
        end
        if (prim_mem[probe_beat][104]) begin
          vertex_place = "new vertex in the probe's beat";
        end else begin
          vertex_place = "new vertex sent early";
        end
        if (latency_count == 0) begin
          fail($sformatf("slot reuse, %s, %s: the probe's record was never offered", release_place, vertex_place));
        end
        if (prim_mem[probe_beat][107]) begin
          note($sformatf("slot reuse, %s, %s (outside the promise): latency %0d edges", release_place, vertex_place,
                         latency_max));
        end else begin
          note($sformatf("slot reuse, %s, %s: latency %0d edges, limit %0d", release_place, vertex_place,
                         latency_max, LATENCY_LIMIT));
          judged++;
          if (latency_max > LATENCY_LIMIT) over++;
          if (latency_max > worst) worst = latency_max;
        end
      end

      // rate of the stream
      // A cycle in which the descriptor beat is held back counts against the rate too: the producer may not
      // offer a beat before its newest vertex is taken, and here it is the vertex port that stalls.
      if (first_rate_beat >= 0) begin
        real rate;
        string stream;
        if (!window_done) begin
          fail($sformatf("slot reuse, segment %0d: the rate window was not measured", s));
        end
        rate = real'(window_descriptors) / real'(window_cycles);
        if (prim_mem[first_rate_beat][107]) begin
          stream = "stream with each slot named again by the descriptor after its release (outside the promise)";
        end else begin
          stream = "stream with each slot named again two descriptors after its release";
        end
        note($sformatf("slot reuse, %s: %0d descriptor beats, %0d descriptors in %0d cycles (%0.3f per cycle), %s",
                       stream, window_beats, window_descriptors, window_cycles, rate,
                       $sformatf("valid low in %0d, stalled in %0d", window_valid_low, window_stalls)));
        if (!prim_mem[first_rate_beat][107]) streams++;
        if (!prim_mem[first_rate_beat][107] && window_beats != window_cycles) begin
          broken = $sformatf(", stream at %0.3f descriptors per cycle (2 expected)", rate);
        end
      end
    end
    window_first = -1;
    latency_tracking = 1'b0;

    if (judged == 0 || streams == 0) begin
      fail("slot reuse: the case holds no judged latency probe or no judged stream");
    end
    if (over > 0) begin
      broken = $sformatf(", latency over %0d edges in %0d of %0d cases (at most %0d)%s", LATENCY_LIMIT, over, judged,
                         worst, broken);
    end
    if (broken != "") begin
      fail($sformatf("slot reuse%s", broken));
    end
  endtask

  // run sequence

  task automatic seed_random();
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(rnd());
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "directed": test_directed();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "slot_reuse": test_slot_reuse();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // late records and AHB accesses left over
  task automatic finish_test();
    wait_clk(40);
    if (ahb_queue.size() != 0 || ahb_finished != ahb_issued) begin
      fail("AHB accesses left over at the end");
    end
    note($sformatf("%0d records checked, %0d descriptor beats and %0d vertex beats taken", records_taken,
                   prim_beats_taken, vertex_beats_taken));
  endtask

  // The tests assume the state of a fresh run, so a second test gets every stream, record, window and
  // latency variable back at its start value before both resets and the copy.
  task automatic restart_run();
    // streams
    streams_on = 1'b0;
    vertex_next = 0;
    vertex_end = 0;
    prim_next = 0;
    prim_end = 0;
    phase_open = 0;
    vertex_wait = 0;
    prim_wait = 0;
    vertex_extra_gap = 0;
    prim_extra_gap = 0;
    random_gaps = 1'b0;
    garbage_data = 1'b1;
    vertex_beats_taken = 0;
    prim_beats_taken = 0;
    descriptors_taken = 0;
    foreach (take_edge[i]) take_edge[i] = 0;

    // records
    record_next = 0;
    record_end = 0;
    records_taken = 0;
    current_segment = -1;

    // rast_ready pattern
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_burst = 0;
    ready_vary = 1'b0;

    // throughput window
    window_first = -1;
    window_last = -1;
    window_started = 1'b0;
    window_done = 1'b0;
    window_cycles = 0;
    window_descriptors = 0;
    window_beats = 0;
    window_valid_low = 0;
    window_stalls = 0;
    window_from_ns = 0.0;
    window_to_ns = 0.0;

    // latency
    latency_max = -1;
    latency_count = 0;
    latency_tracking = 1'b0;
    latency_tag_first = 0;
    latency_tag_last = MAX_DESCRIPTORS - 1;
    latency_from_edge = 0;

    // drain
    drain_active = 1'b0;
    drain_edges = 0;

    seed_random();

    // both resets and the copy
    start_fabric_reset();
    compute_reset_pulse();
    wait_fabric_reset();
    wait_copy();
  endtask

  // main

  initial begin : main
    string second_test;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("then=%s", second_test));
    seed_random();
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    if (second_test != "" && second_test != "slot_reuse") begin
      fail($sformatf("then=%s: only slot_reuse can follow the run's test", second_test));
    end
    load_case(test_name);
    mirror_reset();
    power_on_reset();
    run_test(test_name);
    finish_test();

    // second test
    if (second_test != "") begin
      note($sformatf("then test %s", second_test));
      restart_run();
      load_case(second_test);
      run_test(second_test);
      finish_test();
    end

    if (failed) begin
      forever #1000.0;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
