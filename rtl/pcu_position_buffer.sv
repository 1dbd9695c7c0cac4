// Position buffer and gather.
// Sixteen slots hold snapped vertices, slot n mod 16 for vertex n, and a full bit per slot says that the slot
// holds a vertex that is still named. Snap writes into an empty slot, or into one that the gather of the same
// edge releases. The gather checks the pair from dispatch against the full bits of the same edge, reads the
// gathered descriptors' vertices through the crossbar into the lane input registers and clears the slots that
// they release, so a slot that one gather releases is never seen full by the next one before its new vertex
// arrives, and a vertex written at the release edge is seen by the next gather.

module pcu_position_buffer (
  input  logic         clk,
  input  logic         vertex_clk,
  input  logic         cull_clk,
  input  logic         reset_n,
  input  logic         vertex_tick,
  input  logic         cull_tick,

  input  logic [1:0]   snap_valid,
  input  logic [91:0]  snap_vertices,
  input  logic [7:0]   snap_slots,
  input  logic         snap_older,
  output logic [1:0]   snap_accept,
  output logic         snap_drained,

  input  logic [1:0]   pair_valid,
  input  logic [61:0]  pair_desc,
  input  logic         config_valid,
  input  logic [1:0]   gather_limit,
  output logic [1:0]   gather_take,

  output logic [1:0]   gather_valid,
  output logic [287:0] gather_vertices,
  output logic [61:0]  gather_desc
);

  // Bits 47:46 of the slot format are always zero, so they are not stored
  logic [45:0]  slot_q [16];
  logic [15:0]  full_q;

  logic [1:0]   slot_free;
  logic [1:0]   snap_released;
  logic [15:0]  write_enable;
  logic [15:0]  release_slot;
  logic [3:0]   slot_number [2][3];
  logic [2:0]   release_mask [2];
  logic [1:0]   slots_full;
  logic         conflict;
  logic [137:0] crossbar [2];

  logic [1:0]   gather_valid_q;
  logic [137:0] gather_vertices_q [2];
  logic [30:0]  gather_desc_q [2];

  // Snap writes, oldest first, each into an empty slot or one that this edge's gather releases. The slot
  // comparisons run beside the gather decision, which only qualifies them.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      snap_released[p] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 3; k++) begin
          if (gather_take[l] && release_mask[l][k] && slot_number[l][k] == snap_slots[4*p +: 4]) begin
            snap_released[p] = 1'b1;
          end
        end
      end
    end
  end

  assign slot_free[0] = !full_q[snap_slots[3:0]] | (snap_released[0] & cull_tick);
  assign slot_free[1] = !full_q[snap_slots[7:4]] | (snap_released[1] & cull_tick);

  always_comb begin
    if (snap_older) begin
      snap_accept[1] = snap_valid[1] & slot_free[1];
      snap_accept[0] = snap_valid[0] & slot_free[0] & (snap_accept[1] | !snap_valid[1]);
    end else begin
      snap_accept[0] = snap_valid[0] & slot_free[0];
      snap_accept[1] = snap_valid[1] & slot_free[1] & (snap_accept[0] | !snap_valid[0]);
    end
  end

  // Every vertex the stage holds is written at this edge
  assign snap_drained = (!snap_valid[0] | slot_free[0]) & (!snap_valid[1] | slot_free[1]);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      write_enable[s] = snap_accept[s % 2] & (snap_slots[4*(s % 2) +: 4] == 4'(s));
    end
  end

  // Slots on the vertex section clock; even slots come from position 0 and odd slots from position 1
  always_ff @(posedge vertex_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (write_enable[s]) begin
        slot_q[s] <= snap_vertices[46*(s % 2) +: 46];
      end
    end
  end

  // Descriptor fields
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        slot_number[l][k] = pair_desc[31*l + 4*k +: 4];
      end
      release_mask[l] = pair_desc[31*l + 12 +: 3];
    end
  end

  // Slot check against the full bits of this edge
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      slots_full[l] = full_q[slot_number[l][0]] & full_q[slot_number[l][1]] & full_q[slot_number[l][2]];
    end
  end

  // The younger waits when the older releases a slot that it names
  always_comb begin
    conflict = 1'b0;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        if (release_mask[0][k] && slot_number[0][k] == slot_number[1][j]) begin
          conflict = 1'b1;
        end
      end
    end
  end

  assign gather_take[0] = pair_valid[0] & config_valid & (|gather_limit) & slots_full[0];
  assign gather_take[1] = gather_take[0] & pair_valid[1] & gather_limit[1] & slots_full[1] & !conflict;

  // Release of the gathered descriptors' slots
  always_comb begin
    release_slot = '0;
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (gather_take[l] && release_mask[l][k]) begin
          release_slot[slot_number[l][k]] = 1'b1;
        end
      end
    end
  end

  // Full bits on the free clock
  // A write and a release meet in one slot only when the slot takes its next vertex at its release edge, and
  // the write then sets the bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_q <= '0;
    end else begin
      full_q <= (full_q & ~(release_slot & {16{cull_tick}})) | (write_enable & {16{vertex_tick}});
    end
  end

  // Crossbar, three 16:1 read ports per lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        crossbar[l][46*k +: 46] = slot_q[slot_number[l][k]];
      end
    end
  end

  // Lane input registers on the cull section clock
  always_ff @(posedge cull_clk) begin
    if (!reset_n) begin
      gather_valid_q <= 2'b00;
    end else begin
      gather_valid_q <= gather_take;
    end
  end

  always_ff @(posedge cull_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (gather_take[l]) begin
        gather_vertices_q[l] <= crossbar[l];
        gather_desc_q[l]     <= pair_desc[31*l +: 31];
      end
    end
  end

  assign gather_valid    = gather_valid_q;
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        gather_vertices[144*l + 48*k +: 48] = {2'b00, gather_vertices_q[l][46*k +: 46]};
      end
    end
  end

  assign gather_desc     = {gather_desc_q[1], gather_desc_q[0]};

endmodule
