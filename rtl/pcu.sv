// Lemgo-PCU top: units, reset synchronizers and the three section clock gates.
// Each section gate has an enable flop beside it that is loaded from wake terms of registered state, and
// forced open while the compute reset is asserted, so that the flops behind it see the reset edges.

module pcu #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          geo_vtx_valid,
  output logic          geo_vtx_ready,
  input  logic [1:0]    geo_vtx_mask,
  input  logic [127:0]  geo_vtx_data,
  input  logic          geo_prim_valid,
  output logic          geo_prim_ready,
  input  logic [1:0]    geo_prim_mask,
  input  logic [61:0]   geo_prim_data,

  output logic [1:0]    rast_valid,
  output logic [1023:0] rast_record,
  input  logic          rast_ready,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Resets
  logic reset_n;
  logic compute_reset_n_seen;
  logic fabric_reset_n_seen;

  pcu_reset_sync u_compute_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .bypass        (scan_mode),
    .reset_n       (reset_n)
  );

  pcu_reset_sync u_fabric_sees_compute_reset (
    .clk           (hclk),
    .async_reset_n (rst_n),
    .bypass        (scan_mode),
    .reset_n       (compute_reset_n_seen)
  );

  pcu_reset_sync u_compute_sees_fabric_reset (
    .clk           (clk),
    .async_reset_n (hresetn),
    .bypass        (scan_mode),
    .reset_n       (fabric_reset_n_seen)
  );

  // Section clock gates
  logic vertex_clk;
  logic cull_clk;
  logic output_clk;
  logic vertex_enable_q;
  logic cull_enable_q;
  logic output_enable_q;
  logic vertex_wake;
  logic cull_wake;
  logic output_wake;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertex_enable_q <= 1'b1;
      cull_enable_q   <= 1'b1;
      output_enable_q <= 1'b1;
    end else begin
      vertex_enable_q <= vertex_wake;
      cull_enable_q   <= cull_wake;
      output_enable_q <= output_wake;
    end
  end

  pcu_clock_gate u_vertex_clock_gate (
    .clk         (clk),
    .enable      (vertex_enable_q),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  pcu_clock_gate u_cull_clock_gate (
    .clk         (clk),
    .enable      (cull_enable_q),
    .test_enable (scan_en),
    .gated_clk   (cull_clk)
  );

  pcu_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_enable_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Configuration
  logic         hs_req;
  logic [39:0]  hs_payload;
  logic         hs_ack;
  logic [31:0]  hs_rdata;
  logic         config_valid;
  logic         control_enable;
  logic [2:0]   cull_mode;
  logic [447:0] scissor_table;
  logic         idle;

  pcu_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .compute_reset_n_seen (compute_reset_n_seen),
    .hs_ack               (hs_ack),
    .hs_rdata             (hs_rdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .hs_req               (hs_req),
    .hs_payload           (hs_payload)
  );

  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_survive;
  logic [512*LANES-1:0] lane_record;
  logic [LANES-1:0]     lane_busy;

  pcu_config_sync u_config_sync (
    .clk                 (clk),
    .reset_n             (reset_n),
    .fabric_reset_n_seen (fabric_reset_n_seen),
    .hs_req              (hs_req),
    .hs_payload          (hs_payload),
    .prim_classified     (lane_valid),
    .prim_survived       (lane_valid & lane_survive),
    .idle                (idle),
    .hs_ack              (hs_ack),
    .hs_rdata            (hs_rdata),
    .config_valid        (config_valid),
    .control_enable      (control_enable),
    .cull_mode           (cull_mode),
    .scissor_table       (scissor_table)
  );

  // Geometry input
  logic [6:0]   vertex_level0;
  logic [6:0]   vertex_level1;
  logic         vertex_bypass;
  logic [1:0]   vertex_valid;
  logic [127:0] vertex_data;
  logic         vertex_push0;
  logic         vertex_push1;
  logic [63:0]  vertex_push_data0;
  logic [63:0]  vertex_push_data1;
  logic [7:0]   prim_level;
  logic         prim_push;
  logic [63:0]  prim_word;

  pcu_geo_in u_geo_in (
    .clk               (clk),
    .reset_n           (reset_n),
    .geo_vtx_valid     (geo_vtx_valid),
    .geo_vtx_ready     (geo_vtx_ready),
    .geo_vtx_mask      (geo_vtx_mask),
    .geo_vtx_data      (geo_vtx_data),
    .geo_prim_valid    (geo_prim_valid),
    .geo_prim_ready    (geo_prim_ready),
    .geo_prim_mask     (geo_prim_mask),
    .geo_prim_data     (geo_prim_data),
    .config_valid      (config_valid),
    .control_enable    (control_enable),
    .vertex_level0     (vertex_level0),
    .vertex_level1     (vertex_level1),
    .vertex_bypass     (vertex_bypass),
    .vertex_valid      (vertex_valid),
    .vertex_data       (vertex_data),
    .vertex_push0      (vertex_push0),
    .vertex_push1      (vertex_push1),
    .vertex_push_data0 (vertex_push_data0),
    .vertex_push_data1 (vertex_push_data1),
    .prim_level        (prim_level),
    .prim_push         (prim_push),
    .prim_word         (prim_word)
  );

  // Vertex path
  logic        vertex_pop0;
  logic        vertex_pop1;
  logic [63:0] vertex_read_data0;
  logic [63:0] vertex_read_data1;

  pcu_vertex_queue u_vertex_queue0 (
    .clk       (clk),
    .read_clk  (vertex_clk),
    .reset_n   (reset_n),
    .push      (vertex_push0),
    .push_data (vertex_push_data0),
    .pop       (vertex_pop0),
    .read_data (vertex_read_data0),
    .level     (vertex_level0)
  );

  pcu_vertex_queue u_vertex_queue1 (
    .clk       (clk),
    .read_clk  (vertex_clk),
    .reset_n   (reset_n),
    .push      (vertex_push1),
    .push_data (vertex_push_data1),
    .pop       (vertex_pop1),
    .read_data (vertex_read_data1),
    .level     (vertex_level1)
  );

  logic [1:0]  snap_valid;
  logic [91:0] snap_vertices;
  logic [7:0]  snap_slots;
  logic        snap_older;
  logic [1:0]  snap_accept;
  logic        snap_drained;
  logic        vertex_present;
  logic        gather_ready;

  pcu_snap u_snap (
    .clk           (clk),
    .vertex_clk    (vertex_clk),
    .reset_n       (reset_n),
    .vertex_tick   (vertex_enable_q),
    .in_valid      (vertex_valid),
    .in_data       (vertex_data),
    .in_bypass     (vertex_bypass),
    .queue_level0  (vertex_level0),
    .queue_level1  (vertex_level1),
    .queue_data0   (vertex_read_data0),
    .queue_data1   (vertex_read_data1),
    .queue_pop0    (vertex_pop0),
    .queue_pop1    (vertex_pop1),
    .snap_valid    (snap_valid),
    .snap_vertices (snap_vertices),
    .snap_slots    (snap_slots),
    .snap_older    (snap_older),
    .snap_accept   (snap_accept),
    .snap_drained  (snap_drained),
    .release_ready (gather_ready),
    .present       (vertex_present),
    .wake          (vertex_wake)
  );

  // Descriptor path and gather
  logic [1:0]           gather_take;
  logic [1:0]           pair_valid;
  logic [61:0]          pair_desc;
  logic                 prim_pending;
  logic [1:0]           gather_limit;
  logic [LANES-1:0]     gather_valid;
  logic [144*LANES-1:0] gather_vertices;
  logic [31*LANES-1:0]  gather_desc;

  pcu_prim_queue u_prim_queue (
    .clk         (clk),
    .cull_clk    (cull_clk),
    .reset_n     (reset_n),
    .push        (prim_push),
    .push_word   (prim_word),
    .level       (prim_level),
    .gather_take (gather_take),
    .pair_valid  (pair_valid),
    .pair_desc   (pair_desc),
    .pending     (prim_pending)
  );

  pcu_position_buffer u_position_buffer (
    .clk             (clk),
    .vertex_clk      (vertex_clk),
    .cull_clk        (cull_clk),
    .reset_n         (reset_n),
    .vertex_tick     (vertex_enable_q),
    .cull_tick       (cull_enable_q),
    .snap_valid      (snap_valid),
    .snap_vertices   (snap_vertices),
    .snap_slots      (snap_slots),
    .snap_older      (snap_older),
    .snap_accept     (snap_accept),
    .snap_drained    (snap_drained),
    .pair_valid      (pair_valid),
    .pair_desc       (pair_desc),
    .config_valid    (config_valid),
    .gather_limit    (gather_limit),
    .gather_take     (gather_take),
    .gather_valid    (gather_valid),
    .gather_vertices (gather_vertices),
    .gather_desc     (gather_desc)
  );

  // Cull lanes
  pcu_cull_lane u_lane0 (
    .clk           (cull_clk),
    .reset_n       (reset_n),
    .in_valid      (gather_valid[0]),
    .in_vertices   (gather_vertices[143:0]),
    .in_desc       (gather_desc[30:0]),
    .cull_mode     (cull_mode),
    .scissor_table (scissor_table),
    .out_valid     (lane_valid[0]),
    .out_survive   (lane_survive[0]),
    .out_record    (lane_record[511:0]),
    .busy          (lane_busy[0])
  );

  pcu_cull_lane u_lane1 (
    .clk           (cull_clk),
    .reset_n       (reset_n),
    .in_valid      (gather_valid[1]),
    .in_vertices   (gather_vertices[287:144]),
    .in_desc       (gather_desc[61:31]),
    .cull_mode     (cull_mode),
    .scissor_table (scissor_table),
    .out_valid     (lane_valid[1]),
    .out_survive   (lane_survive[1]),
    .out_record    (lane_record[1023:512]),
    .busy          (lane_busy[1])
  );

  // Compaction and record store
  logic [1:0]    bank_valid;
  logic [1023:0] bank_record;
  logic          bank_first;
  logic          compact_busy;
  logic          store_idle;

  pcu_compact u_compact (
    .clk          (cull_clk),
    .reset_n      (reset_n),
    .lane_valid   (lane_valid),
    .lane_survive (lane_survive),
    .lane_record  (lane_record),
    .bank_valid   (bank_valid),
    .bank_record  (bank_record),
    .bank_first   (bank_first),
    .busy         (compact_busy)
  );

  pcu_record_store u_record_store (
    .clk          (clk),
    .output_clk   (output_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid),
    .bank_record  (bank_record),
    .bank_first   (bank_first),
    .gather_valid (gather_valid),
    .lane_culled  (lane_valid & ~lane_survive),
    .rast_ready   (rast_ready),
    .rast_valid   (rast_valid),
    .rast_record  (rast_record),
    .gather_limit (gather_limit),
    .wake         (output_wake),
    .idle         (store_idle)
  );

  // Wake and idle
  // A held pair keeps the cull section awake while it waits for vertices, since the slot that it waits for
  // can fill at any edge. Descriptors that cannot be gathered (no configuration or no store credit) let it sleep.
  // The same term keeps the vertex section awake for a vertex that waits for its slot (gather_ready), since a
  // gather that can come may release that slot.
  logic descriptor_present;

  assign descriptor_present = prim_push | prim_pending;
  assign gather_ready       = descriptor_present & config_valid & (gather_limit != 2'd0);
  assign cull_wake   = gather_ready
                     | (|gather_valid) | (|lane_busy) | compact_busy;
  assign idle        = !vertex_present & !descriptor_present & !(|gather_valid) & !(|lane_busy)
                     & !compact_busy & store_idle;

  // Test
  // The chains are stitched after placement; until then the outputs are held low and the inputs unused.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'd0;

endmodule
