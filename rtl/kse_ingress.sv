// West port with the acceptance register and every stall decided before acceptance.
module kse_ingress
  import kse_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         protocol_reset,

  // WEST PORT
  input  logic [255:0] ingress_data,
  input  logic         ingress_valid,
  output logic         ingress_ready,

  // CREDITS AND ROOM
  input  logic         restart_busy,
  input  logic         credit_return,
  input  logic [1:0]   window_pops,
  input  logic         egress_taken,

  // COMPILE REGISTERS
  input  logic         compile_available,
  input  logic         compile_available_next_one,
  input  logic         compile_available_next_two,

  // L0 REGISTER
  output logic [255:0] l0_data,
  output logic         l0_new_valid,
  output logic         l0_forward_valid,
  output logic         l0_install_valid,
  output logic         l0_release_valid,
  output logic         l0_config_valid,
  output logic         l0_new_enable,
  output logic         l0_forward_enable,
  output logic         l0_install_enable
);

  // PORT TAG DECODE
  logic [3:0] port_tag;
  logic       port_new;
  logic       port_install;
  logic       port_release;
  logic       port_config;
  logic       port_forward;
  logic       accept;

  assign port_tag = ingress_data[TAG_MSB:TAG_LSB];
  assign port_new = (port_tag == TAG_NEW);
  assign port_install = (port_tag == TAG_INSTALL);
  assign port_release = (port_tag == TAG_RELEASE);
  assign port_config = (port_tag == TAG_CONFIG);
  assign port_forward = ~(port_install | port_release | port_config);
  assign accept = ingress_valid & ingress_ready;

  // L0 HOLD
  // An INSTALL that finds no compile register stays in L0, which acts as the
  // skid entry. The ready prediction keeps every other message from waiting.
  logic install_go;
  logic l0_hold;

  assign install_go = l0_install_valid & compile_available;
  assign l0_hold = l0_install_valid & ~compile_available;

  // L0 DATA
  // The data register is gated from the port handshake itself, because no
  // earlier enable exists. The gate stands at the clock root with the other
  // large groups, and its enable arrives in time for it there.
  logic l0_clock;

  kse_clock_gate u_l0_gate (
    .clock       (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (l0_clock)
  );

  always_ff @(posedge l0_clock) begin
    l0_data <= ingress_data;
  end

  // L0 FLAGS
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      l0_new_valid <= 1'b0;
      l0_forward_valid <= 1'b0;
      l0_install_valid <= 1'b0;
      l0_release_valid <= 1'b0;
      l0_config_valid <= 1'b0;
    end else if (accept) begin
      l0_new_valid <= port_new;
      l0_forward_valid <= port_forward;
      l0_install_valid <= port_install;
      l0_release_valid <= port_release;
      l0_config_valid <= port_config;
    end else if (!l0_hold) begin
      l0_new_valid <= 1'b0;
      l0_forward_valid <= 1'b0;
      l0_install_valid <= 1'b0;
      l0_release_valid <= 1'b0;
      l0_config_valid <= 1'b0;
    end
  end

  // GROUP ENABLES
  always_ff @(posedge core_clk) begin
    l0_new_enable <= protocol_reset | (accept & port_new);
    l0_forward_enable <= protocol_reset | (accept & port_forward);
    l0_install_enable <= protocol_reset | (accept & port_install) | l0_hold;
  end

  // WINDOW CREDITS
  logic [5:0] credits;  // free window entries, 0 to 32
  logic [6:0] credits_with_returns;
  logic       credit_take;
  logic       credit_ok_next;

  assign credits_with_returns = {1'b0, credits} + {6'd0, credit_return} + {5'd0, window_pops};
  assign credit_take = accept & port_new;
  assign credit_ok_next = credit_take ? (credits_with_returns >= 7'd2) : (credits_with_returns >= 7'd1);

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      credits <= 6'(WINDOW_ENTRIES);
    end else begin
      credits <= 6'(credits_with_returns - {6'd0, credit_take});
    end
  end

  // EGRESS ROOM
  // Every forwarded message holds one egress queue entry from acceptance until
  // the cycle after its transfer, so the queue never overflows.
  logic [3:0] committed;  // forwarded messages accepted and not yet released
  logic [3:0] committed_after_taken;
  logic       room_take;
  logic       room_ok_next;

  assign committed_after_taken = committed - {3'd0, egress_taken};
  assign room_take = accept & port_forward;
  assign room_ok_next = room_take ? (committed_after_taken < 4'(EGRESS_ENTRIES - 1)) : (committed_after_taken < 4'(EGRESS_ENTRIES));

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      committed <= 4'd0;
    end else begin
      committed <= committed_after_taken + {3'd0, room_take};
    end
  end

  // COMPILE REGISTER PREDICTION
  logic available_after;
  logic hold_next;

  assign available_after = install_go ? compile_available_next_two : compile_available_next_one;
  assign hold_next = accept ? (port_install & ~available_after) : (l0_hold & ~available_after);

  // READY
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= ~restart_busy & credit_ok_next & room_ok_next & ~hold_next;
    end
  end

endmodule
