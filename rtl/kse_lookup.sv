// Mask table lookup and verdict for NEW orders.
module kse_lookup
  import kse_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         protocol_reset,

  // L0 REGISTER
  input  logic [255:0] l0_data,
  input  logic         l0_new_valid,
  input  logic         l0_new_enable,

  // SLOT TABLE
  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0] slot_compiling,
  input  logic [SLOTS-1:0] slot_kind,
  input  logic [SLOTS-1:0] slot_side_buy,
  input  logic [SLOTS-1:0] slot_side_sell,

  // COMPILE REGISTERS
  input  scope_t [COMPILE_REGISTERS-1:0] compile_scope,
  input  logic   [COMPILE_REGISTERS-1:0] compile_busy,

  // TABLE WRITE PORT
  input  logic         table_write_enable,
  input  logic [6:0]   table_write_row,
  input  logic [63:0]  table_write_mask,
  input  logic [63:0]  firm_write_data,
  input  logic [63:0]  trader_low_write_data,
  input  logic [63:0]  trader_high_write_data,
  input  logic [63:0]  group_write_data,

  // VERDICT
  output logic [7:0]   l4_verdict
);

  order_key_t order;

  assign order = order_key_t'(l0_data[ORDER_KEY_BITS-1:0]);

  // TABLE READ ADDRESSES
  logic [63:0] firm_read_data;
  logic [63:0] trader_low_read_data;
  logic [63:0] trader_high_read_data;
  logic [63:0] group_read_data;

  kse_mask_ram u_firm_table (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .read_enable   (l0_new_valid),
    .read_address  (order.firm),
    .read_data     (firm_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_row),
    .write_data    (firm_write_data),
    .write_mask    (table_write_mask)
  );

  kse_mask_ram u_trader_table_low (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .read_enable   (l0_new_valid & ~order.trader[7]),
    .read_address  (order.trader[6:0]),
    .read_data     (trader_low_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_row),
    .write_data    (trader_low_write_data),
    .write_mask    (table_write_mask)
  );

  kse_mask_ram u_trader_table_high (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .read_enable   (l0_new_valid & order.trader[7]),
    .read_address  (order.trader[6:0]),
    .read_data     (trader_high_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_row),
    .write_data    (trader_high_write_data),
    .write_mask    (table_write_mask)
  );

  kse_mask_ram u_group_table (
    .clock         (core_clk),
    .scan_en       (scan_en),
    .read_enable   (l0_new_valid),
    .read_address  (order.group),
    .read_data     (group_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_row),
    .write_data    (group_write_data),
    .write_mask    (table_write_mask)
  );

  // COMPILE REGISTER COMPARE
  // A compiling slot is judged from its compile register, because its table
  // bits are complete only once the walk has come round.
  logic [COMPILE_REGISTERS-1:0] register_hit;
  logic [SLOTS-1:0]             compare_vector;
  logic [SLOTS-1:0]             side_vector;

  always_comb begin
    compare_vector = '0;
    for (int k = 0; k < COMPILE_REGISTERS; k++) begin
      register_hit[k] = compile_busy[k] & scope_covers(compile_scope[k], order);
      for (int s = 0; s < SLOTS; s++) begin
        compare_vector[s] = compare_vector[s] | (register_hit[k] & (compile_scope[k].slot == 6'(s)));
      end
    end
  end

  assign side_vector = order.side ? slot_side_sell : slot_side_buy;

  // STAGE FLAGS
  logic l1_valid;
  logic l2_valid;
  logic l1_enable;
  logic l2_enable;
  logic l3_enable;

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= l0_new_valid;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    l1_enable <= protocol_reset | l0_new_valid;
    l2_enable <= protocol_reset | l1_valid;
    l3_enable <= protocol_reset | l2_valid;
  end

  // L1 MASK SAMPLE
  logic             l1_clock;
  logic [SLOTS-1:0] l1_table_term;
  logic [SLOTS-1:0] l1_compare_term;
  logic [SLOTS-1:0] l1_kind;
  logic             l1_trader_high;

  kse_clock_gate u_l1_gate (
    .clock       (core_clk),
    .enable      (l0_new_enable),
    .test_enable (scan_en),
    .gated_clock (l1_clock)
  );

  always_ff @(posedge l1_clock) begin
    l1_table_term <= slot_active & ~slot_compiling & side_vector;
    l1_compare_term <= slot_active & slot_compiling & compare_vector;
    l1_kind <= slot_kind;
    l1_trader_high <= order.trader[7];
  end

  // L2 READ DATA
  logic             l2_clock;
  logic [63:0]      l2_firm_word;
  logic [63:0]      l2_trader_low_word;
  logic [63:0]      l2_trader_high_word;
  logic [63:0]      l2_group_word;
  logic [SLOTS-1:0] l2_table_term;
  logic [SLOTS-1:0] l2_compare_term;
  logic [SLOTS-1:0] l2_kind;
  logic             l2_trader_high;

  kse_clock_gate u_l2_gate (
    .clock       (core_clk),
    .enable      (l1_enable),
    .test_enable (scan_en),
    .gated_clock (l2_clock)
  );

  always_ff @(posedge l2_clock) begin
    l2_firm_word <= firm_read_data;
    l2_trader_low_word <= trader_low_read_data;
    l2_trader_high_word <= trader_high_read_data;
    l2_group_word <= group_read_data;
    l2_table_term <= l1_table_term;
    l2_compare_term <= l1_compare_term;
    l2_kind <= l1_kind;
    l2_trader_high <= l1_trader_high;
  end

  // L3 HIT VECTOR
  logic             l3_clock;
  logic [63:0]      trader_word;
  logic [SLOTS-1:0] l3_hit;
  logic [SLOTS-1:0] l3_kind;

  assign trader_word = l2_trader_high ? l2_trader_high_word : l2_trader_low_word;

  kse_clock_gate u_l3_gate (
    .clock       (core_clk),
    .enable      (l2_enable),
    .test_enable (scan_en),
    .gated_clock (l3_clock)
  );

  always_ff @(posedge l3_clock) begin
    l3_hit <= (l2_table_term & l2_firm_word & trader_word & l2_group_word) | l2_compare_term;
    l3_kind <= l2_kind;
  end

  // L4 PRIORITY PICK
  // The pick runs in eight groups of eight slots and then across the groups,
  // both as one-hot AND-OR trees, to stay near ten gates deep.
  logic [7:0] group_any;
  logic [2:0] group_slot [8];
  logic [7:0] group_first;
  logic [7:0] first_in_group [8];
  logic [5:0] pick_slot;
  logic       pick_reject;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |l3_hit[g*8 +: 8];
      group_slot[g] = '0;
      for (int i = 0; i < 8; i++) begin
        first_in_group[g][i] = l3_hit[g*8 + i] & ~|(l3_hit[g*8 +: 8] & ((8'd1 << i) - 8'd1));
        group_slot[g] = group_slot[g] | ({3{first_in_group[g][i]}} & 3'(i));
      end
    end
  end

  always_comb begin
    pick_slot = '0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & ((8'd1 << g) - 8'd1));
      pick_slot = pick_slot | ({6{group_first[g]}} & {3'(g), group_slot[g]});
    end
  end

  assign pick_reject = |group_any;

  // L4 BLOCK-NEW FLAG
  // Bit 6 flags a block-new among all the hits, not the kind of the picked slot, so it needs no
  // priority and is formed beside the pick.
  logic pick_block_new;

  assign pick_block_new = |(l3_hit & l3_kind);

  // L4 VERDICT
  logic l4_clock;

  kse_clock_gate u_l4_gate (
    .clock       (core_clk),
    .enable      (l3_enable),
    .test_enable (scan_en),
    .gated_clock (l4_clock)
  );

  always_ff @(posedge l4_clock) begin
    l4_verdict <= {pick_reject, pick_block_new, pick_slot};
  end

endmodule
