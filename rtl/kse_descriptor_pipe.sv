// Descriptor stages L1 to L4, aligned with the lookup.
module kse_descriptor_pipe (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         protocol_reset,

  // L0 REGISTER
  input  logic [255:0] l0_data,
  input  logic         l0_forward_valid,
  input  logic         l0_forward_enable,
  input  logic         l0_new_valid,

  // L3 AND L4
  output logic         l3_valid,
  output logic [255:0] l4_data,
  output logic         l4_valid,
  output logic         l4_new
);

  localparam int STAGES = 4;

  logic [STAGES:1]   stage_valid;
  logic [STAGES:1]   stage_new;
  logic [STAGES-1:1] stage_enable;  // gate enable of the following stage
  logic [STAGES:1]   stage_clock;
  logic [STAGES-1:0] gate_enable;

  // STAGE FLAGS
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      stage_valid <= '0;
      stage_new <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], l0_forward_valid};
      stage_new <= {stage_new[STAGES-1:1], l0_new_valid & l0_forward_valid};
    end
  end

  // GATE ENABLES
  always_ff @(posedge core_clk) begin
    stage_enable <= {(STAGES-1){protocol_reset}} | {stage_valid[STAGES-2:1], l0_forward_valid};
  end

  assign gate_enable = {stage_enable[STAGES-1:1], l0_forward_enable};

  // STAGE DATA
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [255:0] data;

    kse_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (gate_enable[stage-1]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[stage])
    );

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        data <= l0_data;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        data <= g_stage[stage-1].data;
      end
    end
  end

  assign l3_valid = stage_valid[3];
  assign l4_data = g_stage[STAGES].data;
  assign l4_valid = stage_valid[STAGES];
  assign l4_new = stage_new[STAGES];

endmodule
