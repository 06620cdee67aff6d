module event_cdc_settled (
  input logic        os_clk,
  input logic        os_side_reset,
  input logic        core_clk,
  input logic        protocol_reset,
  input logic        scan_en,
  input logic [63:0] event_data,
  input logic        event_valid,
  input logic        read_enable
);

  // OUTPUTS
  logic        frozen_event_ready;
  logic        frozen_read_valid;
  logic [63:0] frozen_read_data;
  logic        frozen_restart_busy;
  logic        mutant_event_ready;
  logic        mutant_read_valid;
  logic [63:0] mutant_read_data;
  logic        mutant_restart_busy;

  // STATE
  // Every register and every gate's latch of each copy, read through the ports that the proof
  // script adds. read_seen_settled and read_flushing are kept apart for the invariant.
  logic [634:0] frozen_state;
  logic [634:0] mutant_state;
  logic         frozen_settled;
  logic         mutant_settled;
  logic         frozen_flushing;
  logic         mutant_flushing;

  kse_event_cdc frozen (
    .os_clk                              (os_clk),
    .os_side_reset                       (os_side_reset),
    .core_clk                            (core_clk),
    .protocol_reset                      (protocol_reset),
    .scan_en                             (scan_en),
    .event_data                          (event_data),
    .event_valid                         (event_valid),
    .event_ready                         (frozen_event_ready),
    .read_valid                          (frozen_read_valid),
    .read_data                           (frozen_read_data),
    .read_enable                         (read_enable),
    .restart_busy                        (frozen_restart_busy),
    .write_in_reset                       (frozen_state[0]),
    .write_flushing                       (frozen_state[1]),
    .write_seen_read_reset                (frozen_state[2]),
    .write_binary                         (frozen_state[6:3]),
    .write_gray                           (frozen_state[10:7]),
    .input_valid                          (frozen_state[11]),
    .input_data                           (frozen_state[75:12]),
    .entry_enable                         (frozen_state[83:76]),
    .\g_entry[0].word                           (frozen_state[147:84]),
    .\g_entry[1].word                           (frozen_state[211:148]),
    .\g_entry[2].word                           (frozen_state[275:212]),
    .\g_entry[3].word                           (frozen_state[339:276]),
    .\g_entry[4].word                           (frozen_state[403:340]),
    .\g_entry[5].word                           (frozen_state[467:404]),
    .\g_entry[6].word                           (frozen_state[531:468]),
    .\g_entry[7].word                           (frozen_state[595:532]),
    .\u_read_reset_sync.first_stage       (frozen_state[596]),
    .read_reset_at_write                  (frozen_state[597]),
    .\u_read_pointer_sync.first_stage     (frozen_state[601:598]),
    .read_gray_at_write                   (frozen_state[605:602]),
    .\u_input_gate.u_cell.enable_latch    (frozen_state[606]),
    .\g_entry[0].u_gate.u_cell.enable_latch (frozen_state[607]),
    .\g_entry[1].u_gate.u_cell.enable_latch (frozen_state[608]),
    .\g_entry[2].u_gate.u_cell.enable_latch (frozen_state[609]),
    .\g_entry[3].u_gate.u_cell.enable_latch (frozen_state[610]),
    .\g_entry[4].u_gate.u_cell.enable_latch (frozen_state[611]),
    .\g_entry[5].u_gate.u_cell.enable_latch (frozen_state[612]),
    .\g_entry[6].u_gate.u_cell.enable_latch (frozen_state[613]),
    .\g_entry[7].u_gate.u_cell.enable_latch (frozen_state[614]),
    .read_in_reset                        (frozen_state[615]),
    .read_seen_write_reset                (frozen_state[616]),
    .read_binary                          (frozen_state[620:617]),
    .read_gray                            (frozen_state[624:621]),
    .\u_write_reset_sync.first_stage      (frozen_state[625]),
    .write_reset_at_read                  (frozen_state[626]),
    .\u_write_pointer_sync.first_stage    (frozen_state[630:627]),
    .write_gray_at_read                   (frozen_state[634:631]),
    .read_flushing                       (frozen_flushing),
    .read_seen_settled                   (frozen_settled)
  );

  kse_event_cdc_mutant mutant (
    .os_clk                              (os_clk),
    .os_side_reset                       (os_side_reset),
    .core_clk                            (core_clk),
    .protocol_reset                      (protocol_reset),
    .scan_en                             (scan_en),
    .event_data                          (event_data),
    .event_valid                         (event_valid),
    .event_ready                         (mutant_event_ready),
    .read_valid                          (mutant_read_valid),
    .read_data                           (mutant_read_data),
    .read_enable                         (read_enable),
    .restart_busy                        (mutant_restart_busy),
    .write_in_reset                       (mutant_state[0]),
    .write_flushing                       (mutant_state[1]),
    .write_seen_read_reset                (mutant_state[2]),
    .write_binary                         (mutant_state[6:3]),
    .write_gray                           (mutant_state[10:7]),
    .input_valid                          (mutant_state[11]),
    .input_data                           (mutant_state[75:12]),
    .entry_enable                         (mutant_state[83:76]),
    .\g_entry[0].word                           (mutant_state[147:84]),
    .\g_entry[1].word                           (mutant_state[211:148]),
    .\g_entry[2].word                           (mutant_state[275:212]),
    .\g_entry[3].word                           (mutant_state[339:276]),
    .\g_entry[4].word                           (mutant_state[403:340]),
    .\g_entry[5].word                           (mutant_state[467:404]),
    .\g_entry[6].word                           (mutant_state[531:468]),
    .\g_entry[7].word                           (mutant_state[595:532]),
    .\u_read_reset_sync.first_stage       (mutant_state[596]),
    .read_reset_at_write                  (mutant_state[597]),
    .\u_read_pointer_sync.first_stage     (mutant_state[601:598]),
    .read_gray_at_write                   (mutant_state[605:602]),
    .\u_input_gate.u_cell.enable_latch    (mutant_state[606]),
    .\g_entry[0].u_gate.u_cell.enable_latch (mutant_state[607]),
    .\g_entry[1].u_gate.u_cell.enable_latch (mutant_state[608]),
    .\g_entry[2].u_gate.u_cell.enable_latch (mutant_state[609]),
    .\g_entry[3].u_gate.u_cell.enable_latch (mutant_state[610]),
    .\g_entry[4].u_gate.u_cell.enable_latch (mutant_state[611]),
    .\g_entry[5].u_gate.u_cell.enable_latch (mutant_state[612]),
    .\g_entry[6].u_gate.u_cell.enable_latch (mutant_state[613]),
    .\g_entry[7].u_gate.u_cell.enable_latch (mutant_state[614]),
    .read_in_reset                        (mutant_state[615]),
    .read_seen_write_reset                (mutant_state[616]),
    .read_binary                          (mutant_state[620:617]),
    .read_gray                            (mutant_state[624:621]),
    .\u_write_reset_sync.first_stage      (mutant_state[625]),
    .write_reset_at_read                  (mutant_state[626]),
    .\u_write_pointer_sync.first_stage    (mutant_state[630:627]),
    .write_gray_at_read                   (mutant_state[634:631]),
    .read_flushing                       (mutant_flushing),
    .read_seen_settled                   (mutant_settled)
  );

  // PROPERTIES
  // Both copies start from the same state, whatever it is. The copies may then differ only in
  // read_seen_settled, and only while the read side is out of its flush, where nothing reads it.
  always @* begin
    if ($initstate) begin
      assume (frozen_event_ready == mutant_event_ready);
      assume (frozen_state == mutant_state);
      assume (frozen_flushing == mutant_flushing);
      assume (frozen_settled == mutant_settled);
    end
    assert (frozen_event_ready == mutant_event_ready);
    assert (frozen_read_valid == mutant_read_valid);
    assert (frozen_read_data == mutant_read_data);
    assert (frozen_restart_busy == mutant_restart_busy);
    assert (frozen_state == mutant_state);
    assert (frozen_flushing == mutant_flushing);
    assert (!frozen_flushing || frozen_settled == mutant_settled);
  end

endmodule
