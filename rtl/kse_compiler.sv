// Slot table, compile registers on the shared row walk, and sweep dispatch.
module kse_compiler
  import kse_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         protocol_reset,
  input  logic         core_reset,

  // L0 REGISTER
  input  logic [255:0] l0_data,
  input  logic         l0_install_valid,
  input  logic         l0_install_enable,
  input  logic         l0_release_valid,
  input  logic         l0_config_valid,

  // COMPILE REGISTER AVAILABILITY
  output logic         compile_available,
  output logic         compile_available_next_one,
  output logic         compile_available_next_two,

  // SLOT TABLE
  output logic [SLOTS-1:0] slot_active,
  output logic [SLOTS-1:0] slot_compiling,
  output logic [SLOTS-1:0] slot_kind,
  output logic [SLOTS-1:0] slot_side_buy,
  output logic [SLOTS-1:0] slot_side_sell,

  // COMPILE REGISTERS
  output scope_t [COMPILE_REGISTERS-1:0] compile_scope,
  output logic   [COMPILE_REGISTERS-1:0] compile_busy,

  // TABLE WRITE PORT
  output logic         table_write_enable,
  output logic [6:0]   table_write_row,
  output logic [63:0]  table_write_mask,
  output logic [63:0]  firm_write_data,
  output logic [63:0]  trader_low_write_data,
  output logic [63:0]  trader_high_write_data,
  output logic [63:0]  group_write_data,

  // STATUS EVENTS
  output logic         status_event_valid,
  output logic [3:0]   status_event_reason,
  output logic [5:0]   status_event_slot,
  output logic         status_clear,

  // SWEEP DISPATCH
  output logic         sweep_request_valid,
  output scope_t       sweep_request_scope,
  input  logic         sweep_request_ready,
  input  logic         sweep_done_valid,
  input  logic [5:0]   sweep_done_slot
);

  localparam int REGISTERS = COMPILE_REGISTERS;
  localparam int ELIGIBLE_DELAY = 3;

  // L0 MESSAGE FIELDS
  logic [5:0] message_slot;
  logic       install_kind;
  scope_t     install_scope;

  assign message_slot = l0_data[INSTALL_SLOT_LSB +: 6];
  assign install_kind = l0_data[INSTALL_KIND_BIT];
  assign install_scope.group_mask = l0_data[INSTALL_GROUP_MASK_LSB +: 128];
  assign install_scope.side_mask = l0_data[INSTALL_SIDE_MASK_LSB +: 2];
  assign install_scope.trader_any = l0_data[INSTALL_TRADER_ANY_BIT];
  assign install_scope.trader = l0_data[INSTALL_TRADER_LSB +: 8];
  assign install_scope.firm_any = l0_data[INSTALL_FIRM_ANY_BIT];
  assign install_scope.firm = l0_data[INSTALL_FIRM_LSB +: 7];
  assign install_scope.slot = message_slot;

  // COMPILE REGISTER STATE
  logic [REGISTERS-1:0] register_valid;
  logic [REGISTERS-1:0] register_compiling;
  logic [REGISTERS-1:0] register_taken;
  logic [REGISTERS-1:0] register_eligible;
  logic [REGISTERS-1:0] register_kind;
  logic [6:0]           register_count [REGISTERS];
  logic [REGISTERS-1:0] older [REGISTERS];  // older[j][k]: j was loaded before k
  logic [SLOTS-1:0]     slot_sweeping;
  logic [2:0]           request_index;

  assign compile_busy = register_compiling;

  // AVAILABILITY
  // A register is loadable in the cycle of its last write, so an INSTALL that
  // arrives exactly 128 cycles after an earlier one does not wait.
  logic [REGISTERS-1:0] last_write;
  logic [REGISTERS-1:0] frees_at_end;
  logic [REGISTERS-1:0] loadable_now;
  logic [REGISTERS-1:0] loadable_next;
  logic                 seen_one;
  logic                 seen_two;

  always_comb begin
    for (int k = 0; k < REGISTERS; k++) begin
      last_write[k] = register_compiling[k] & (register_count[k] == 7'(COMPILE_STEPS - 1));
      frees_at_end[k] = (register_kind[k] == KIND_BLOCK_NEW) | register_taken[k];
      loadable_now[k] = ~register_valid[k] | (last_write[k] & frees_at_end[k]);
      loadable_next[k] = loadable_now[k] | (register_compiling[k] & frees_at_end[k] & (register_count[k] == 7'(COMPILE_STEPS - 2)));
    end
  end

  always_comb begin
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int k = 0; k < REGISTERS; k++) begin
      seen_two = seen_two | (seen_one & loadable_next[k]);
      seen_one = seen_one | loadable_next[k];
    end
  end

  assign compile_available = |loadable_now;
  assign compile_available_next_one = seen_one;
  assign compile_available_next_two = seen_two;

  // MESSAGE EFFECTS AT L1
  logic install_go;
  logic install_accept;
  logic install_refuse;
  logic release_go;
  logic release_block_new;
  logic release_refuse;
  logic config_go;
  logic sweep_done;

  assign install_go = l0_install_valid & compile_available & ~protocol_reset;
  assign install_accept = install_go & ~slot_active[message_slot];
  assign install_refuse = install_go & slot_active[message_slot];
  assign release_go = l0_release_valid & ~protocol_reset;
  assign release_block_new = release_go & slot_active[message_slot] & (slot_kind[message_slot] == KIND_BLOCK_NEW);
  assign release_refuse = release_go & slot_active[message_slot] & (slot_kind[message_slot] == KIND_CANCEL_ALL);
  assign config_go = l0_config_valid & ~protocol_reset;
  assign sweep_done = sweep_done_valid & slot_sweeping[sweep_done_slot];

  // LOAD SELECT
  logic [REGISTERS-1:0] load_select;
  logic [2:0]           load_index;

  always_comb begin
    load_select = '0;
    load_index = '0;
    for (int k = REGISTERS - 1; k >= 0; k--) begin
      if (loadable_now[k]) begin
        load_select = '0;
        load_select[k] = install_accept;
        load_index = 3'(k);
      end
    end
  end

  // TAKE AND CANCEL
  logic                 take;
  logic [REGISTERS-1:0] take_select;
  logic [REGISTERS-1:0] cancel;

  assign take = sweep_request_valid & sweep_request_ready;

  always_comb begin
    for (int k = 0; k < REGISTERS; k++) begin
      take_select[k] = take & (request_index == 3'(k));
      cancel[k] = register_valid[k] & ((release_block_new & (compile_scope[k].slot == message_slot)) | (sweep_done & (compile_scope[k].slot == sweep_done_slot)));
    end
  end

  // ELIGIBILITY DELAY
  // A cancel-all may start once its INSTALL would have reached L5, so every
  // order accepted ahead of it is already in the window.
  logic [ELIGIBLE_DELAY-1:0] delay_valid;
  logic [2:0]                delay_index [ELIGIBLE_DELAY];

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[ELIGIBLE_DELAY-2:0], install_accept & (install_kind == KIND_CANCEL_ALL)};
    end
    delay_index[0] <= load_index;
    for (int stage = 1; stage < ELIGIBLE_DELAY; stage++) begin
      delay_index[stage] <= delay_index[stage-1];
    end
  end

  // REGISTER NEXT STATE
  logic [REGISTERS-1:0] valid_next;
  logic [REGISTERS-1:0] compiling_next;
  logic [REGISTERS-1:0] taken_next;
  logic [REGISTERS-1:0] eligible_next;
  logic [6:0]           count_next [REGISTERS];

  always_comb begin
    for (int k = 0; k < REGISTERS; k++) begin
      valid_next[k] = register_valid[k];
      compiling_next[k] = register_compiling[k];
      taken_next[k] = register_taken[k] | take_select[k];
      eligible_next[k] = register_eligible[k];
      count_next[k] = register_compiling[k] ? register_count[k] + 7'd1 : register_count[k];

      if (cancel[k] | (last_write[k] & (frees_at_end[k] | take_select[k])) | (~register_compiling[k] & take_select[k])) begin
        valid_next[k] = 1'b0;
      end
      if (cancel[k] | last_write[k]) begin
        compiling_next[k] = 1'b0;
      end

      // A protocol reset may have flushed the INSTALL, so every waiting
      // cancel-all becomes eligible at once.
      if (protocol_reset) begin
        eligible_next[k] = register_valid[k] & (register_kind[k] == KIND_CANCEL_ALL);
      end else if (delay_valid[ELIGIBLE_DELAY-1] & (delay_index[ELIGIBLE_DELAY-1] == 3'(k))) begin
        eligible_next[k] = 1'b1;
      end

      if (load_select[k]) begin
        valid_next[k] = 1'b1;
        compiling_next[k] = 1'b1;
        taken_next[k] = 1'b0;
        eligible_next[k] = 1'b0;
        count_next[k] = '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      register_valid <= '0;
      register_compiling <= '0;
      register_taken <= '0;
      register_eligible <= '0;
    end else begin
      register_valid <= valid_next;
      register_compiling <= compiling_next;
      register_taken <= taken_next;
      register_eligible <= eligible_next;
    end
  end

  // COUNT AND WALK GROUP
  // The counts and the row walk move only while a register compiles or an INSTALL arrives.
  logic walk_enable;
  logic walk_clock;

  assign walk_enable = core_reset | l0_install_valid | (|register_compiling);

  kse_clock_gate u_walk_gate (
    .clock       (core_clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clock (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    for (int k = 0; k < REGISTERS; k++) begin
      register_count[k] <= count_next[k];
    end
  end

  // INSTALL GROUP
  logic install_clock;

  kse_clock_gate u_install_gate (
    .clock       (core_clk),
    .enable      (l0_install_enable),
    .test_enable (scan_en),
    .gated_clock (install_clock)
  );

  always_ff @(posedge install_clock) begin
    for (int k = 0; k < REGISTERS; k++) begin
      if (load_select[k]) begin
        compile_scope[k] <= install_scope;
        register_kind[k] <= install_kind;
        for (int j = 0; j < REGISTERS; j++) begin
          older[j][k] <= (j != k);
          older[k][j] <= 1'b0;
        end
      end
    end
    if (install_accept) begin
      slot_kind[message_slot] <= install_kind;
      slot_side_buy[message_slot] <= install_scope.side_mask[0];
      slot_side_sell[message_slot] <= install_scope.side_mask[1];
    end
  end

  // SLOT TABLE
  logic [SLOTS-1:0] active_next;
  logic [SLOTS-1:0] slot_compiling_next;
  logic [SLOTS-1:0] sweeping_next;

  always_comb begin
    active_next = slot_active;
    slot_compiling_next = slot_compiling;
    sweeping_next = slot_sweeping;

    for (int k = 0; k < REGISTERS; k++) begin
      if (last_write[k]) begin
        slot_compiling_next[compile_scope[k].slot] = 1'b0;
      end
    end

    if (sweep_done) begin
      active_next[sweep_done_slot] = 1'b0;
      slot_compiling_next[sweep_done_slot] = 1'b0;
      sweeping_next[sweep_done_slot] = 1'b0;
    end

    if (release_block_new) begin
      active_next[message_slot] = 1'b0;
      slot_compiling_next[message_slot] = 1'b0;
    end

    if (take) begin
      sweeping_next[sweep_request_scope.slot] = 1'b1;
    end

    if (install_accept) begin
      active_next[message_slot] = 1'b1;
      slot_compiling_next[message_slot] = 1'b1;
    end
  end

  // The slot table changes only on an INSTALL, a RELEASE, a sweep start or end, or the last
  // write of a compile, and the enable is an OR of the registers behind those.
  logic table_enable;
  logic table_clock;

  assign table_enable = core_reset | l0_install_valid | l0_release_valid | sweep_request_valid
                      | sweep_done_valid | (|register_compiling);

  kse_clock_gate u_table_gate (
    .clock       (core_clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (core_reset) begin
      slot_active <= '0;
      slot_compiling <= '0;
      slot_sweeping <= '0;
    end else begin
      slot_active <= active_next;
      slot_compiling <= slot_compiling_next;
      slot_sweeping <= sweeping_next;
    end
  end

  // ROW WALK
  logic [6:0] walk_row;

  always_ff @(posedge walk_clock) begin
    if (core_reset) begin
      walk_row <= '0;
    end else if (|register_compiling) begin
      walk_row <= walk_row + 7'd1;
    end
  end

  // TABLE WRITES
  // Each compiling register owns one mask bit. The write comes straight from
  // the registers so that its last row and the compiling flag clear together.
  logic [SLOTS-1:0] register_column [REGISTERS];

  always_comb begin
    table_write_mask = '0;
    firm_write_data = '0;
    trader_low_write_data = '0;
    trader_high_write_data = '0;
    group_write_data = '0;
    for (int k = 0; k < REGISTERS; k++) begin
      register_column[k] = register_compiling[k] ? (64'd1 << compile_scope[k].slot) : '0;
      table_write_mask = table_write_mask | register_column[k];
      if (compile_scope[k].firm_any | (compile_scope[k].firm == walk_row)) begin
        firm_write_data = firm_write_data | register_column[k];
      end
      if (compile_scope[k].trader_any | (compile_scope[k].trader == {1'b0, walk_row})) begin
        trader_low_write_data = trader_low_write_data | register_column[k];
      end
      if (compile_scope[k].trader_any | (compile_scope[k].trader == {1'b1, walk_row})) begin
        trader_high_write_data = trader_high_write_data | register_column[k];
      end
      if (compile_scope[k].group_mask[walk_row]) begin
        group_write_data = group_write_data | register_column[k];
      end
    end
  end

  assign table_write_enable = |register_compiling;
  assign table_write_row = walk_row;

  // SWEEP REQUEST
  logic [REGISTERS-1:0] candidate;
  logic [REGISTERS-1:0] oldest;
  logic [REGISTERS-1:0] older_column;
  logic [2:0]           oldest_index;
  scope_t               oldest_scope;
  logic                 request_enable;
  logic                 request_clock;

  always_comb begin
    candidate = register_valid & register_eligible & ~register_taken & ~take_select;
    oldest_index = '0;
    oldest_scope = '0;
    for (int k = 0; k < REGISTERS; k++) begin
      for (int j = 0; j < REGISTERS; j++) begin
        older_column[j] = older[j][k];
      end
      oldest[k] = candidate[k] & ~|(candidate & older_column);
      if (oldest[k]) begin
        oldest_index = oldest_index | 3'(k);
        oldest_scope = oldest_scope | compile_scope[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      sweep_request_valid <= 1'b0;
    end else begin
      sweep_request_valid <= |candidate;
    end
    request_enable <= protocol_reset | (|(valid_next & eligible_next & ~taken_next));
  end

  kse_clock_gate u_request_gate (
    .clock       (core_clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    sweep_request_scope <= oldest_scope;
    request_index <= oldest_index;
  end

  // STATUS EVENTS
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      status_event_valid <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      status_event_valid <= install_refuse | release_refuse | (config_go & l0_data[CONFIG_STATUS_REPORT_BIT]);
      status_clear <= config_go & l0_data[CONFIG_STATUS_CLEAR_BIT];
    end
    if (install_refuse) begin
      status_event_reason <= REASON_INSTALL_REFUSED;
      status_event_slot <= message_slot;
    end else if (release_refuse) begin
      status_event_reason <= REASON_RELEASE_REFUSED;
      status_event_slot <= message_slot;
    end else begin
      status_event_reason <= REASON_REPORT;
      status_event_slot <= '0;
    end
  end

endmodule
