// Acknowledge side of the configuration handshake, with the compute shadows, STATUS and the primitive counters.
// A rising synchronized request captures the payload, the next cycle writes a shadow or samples a compute register,
// and then the acknowledge rises. It falls once the request has fallen. The shadows are invalid from a compute or
// fabric reset until the last register of the copy arrives.

module pcu_config_sync (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         fabric_reset_n_seen,
  input  logic         hs_req,
  input  logic [39:0]  hs_payload,
  input  logic [1:0]   prim_classified,
  input  logic [1:0]   prim_survived,
  input  logic         idle,
  output logic         hs_ack,
  output logic [31:0]  hs_rdata,
  output logic         config_valid,
  output logic         control_enable,
  output logic [2:0]   cull_mode,
  output logic [447:0] scissor_table
);

  // Register index, shared with pcu_ahb_regs
  localparam logic [4:0] INDEX_CONTROL = 5'd0;
  localparam logic [4:0] INDEX_CULL_MODE = 5'd1;
  localparam logic [4:0] INDEX_PRIM_COUNT = 5'd3;
  localparam logic [4:0] INDEX_SURVIVOR_COUNT = 5'd4;
  localparam logic [4:0] INDEX_SCISSOR_FIRST = 5'd16;

  localparam logic [27:0] SCISSOR_RESET = {14'h1fff, 14'h2000};

  logic        request;
  logic        fabric_running_q;
  logic        capture;
  logic        apply_q;
  logic        ack_q;
  logic        last_q;
  logic        write_q;
  logic [4:0]  index_q;
  logic [27:0] data_q;
  logic [31:0] rdata_q;
  logic        config_valid_q;
  logic        control_enable_q;
  logic [2:0]  cull_mode_q;
  logic [31:0] prim_count_q;
  logic [31:0] survivor_count_q;

  // Request
  pcu_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (hs_req),
    .q       (request)
  );

  // The fabric reset is asserted asynchronously to clk. We sample it in this one flop, so that the capture enable
  // and config_valid see the same value in a cycle.
  always_ff @(posedge clk) begin
    fabric_running_q <= fabric_reset_n_seen;
  end

  // Payload capture
  // The payload is {1'b0, last of copy, write, index, data}. The fabric holds it from the request's rise to the
  // acknowledge's rise, so it is stable when the synchronized request arrives.
  assign capture = request & !ack_q & !apply_q & fabric_running_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      last_q <= hs_payload[38];
      write_q <= hs_payload[37];
      index_q <= hs_payload[36:32];
      data_q <= {hs_payload[29:16], hs_payload[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= capture;
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_q <= 1'b0;
    end else if (apply_q) begin
      ack_q <= 1'b1;
    end else if (!request) begin
      ack_q <= 1'b0;
    end
  end

  // Shadows
  logic shadow_write;

  assign shadow_write = apply_q & write_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_enable_q <= 1'b1;
    end else if (shadow_write && index_q == INDEX_CONTROL) begin
      control_enable_q <= data_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cull_mode_q <= 3'b001;
    end else if (shadow_write && index_q == INDEX_CULL_MODE) begin
      cull_mode_q <= data_q[2:0];
    end
  end

  // Each shadow is a plain vector of its own generate block. As an unpacked array, synthesis named its flops
  // after the table's 56-bit entries, which the RTL's names do not match.
  for (genvar n = 0; n < 16; n++) begin : g_scissor
    logic [27:0] scissor_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        scissor_q <= SCISSOR_RESET;
      end else if (shadow_write && index_q == INDEX_SCISSOR_FIRST + 5'(n)) begin
        scissor_q <= data_q;
      end
    end
  end

  // Entry n holds SCISSOR_Y[n] above SCISSOR_X[n], each with MAX above MIN
  for (genvar n = 0; n < 8; n++) begin : g_scissor_table
    assign scissor_table[56 * n +: 56] = {g_scissor[2 * n + 1].scissor_q, g_scissor[2 * n].scissor_q};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !fabric_running_q) begin
      config_valid_q <= 1'b0;
    end else if (shadow_write && last_q) begin
      config_valid_q <= 1'b1;
    end
  end

  // Compute registers
  always_ff @(posedge clk) begin
    if (apply_q && !write_q) begin
      if (index_q == INDEX_PRIM_COUNT) begin
        rdata_q <= prim_count_q;
      end else if (index_q == INDEX_SURVIVOR_COUNT) begin
        rdata_q <= survivor_count_q;
      end else begin
        rdata_q <= {30'd0, config_valid_q, idle};
      end
    end
  end

  // Counters
  // The lanes' decisions arrive late in the cycle and far from here, so they are registered before
  // the 32-bit additions. The counters then lag the records by one cycle, which no read can see,
  // because every read waits at least two cycles for the synchronized request.
  logic [1:0] classified_q;
  logic [1:0] survived_q;
  logic [1:0] classified_count;
  logic [1:0] survived_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      classified_q <= 2'b00;
      survived_q <= 2'b00;
    end else begin
      classified_q <= prim_classified;
      survived_q <= prim_survived;
    end
  end

  assign classified_count = {classified_q[1] & classified_q[0], classified_q[1] ^ classified_q[0]};
  assign survived_count = {survived_q[1] & survived_q[0], survived_q[1] ^ survived_q[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prim_count_q <= 32'd0;
    end else if (|classified_q) begin
      prim_count_q <= prim_count_q + 32'(classified_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      survivor_count_q <= 32'd0;
    end else if (|survived_q) begin
      survivor_count_q <= survivor_count_q + 32'(survived_count);
    end
  end

  assign hs_ack = ack_q;
  assign hs_rdata = rdata_q;
  assign config_valid = config_valid_q;
  assign control_enable = control_enable_q;
  assign cull_mode = cull_mode_q;

endmodule
