module kse_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int OS_CHAIN = 15;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int WINDOW = 32;  // output bits that locate a chain's position in its sequence
  localparam int CONFIRM = 64;  // further matching bits before a length is accepted

  // PORTS
  logic core_clk = 0;
  logic os_clk = 0;
  logic core_rst_n = 1;
  logic os_rst_n = 1;
  logic [255:0] ingress_data = '0;
  logic ingress_valid = 0;
  wire ingress_ready;
  wire [255:0] egress_data;
  wire [7:0] egress_verdict;
  wire egress_valid;
  logic egress_ready = 0;
  wire [63:0] cancel_data;
  wire cancel_valid;
  logic cancel_credit = 0;
  logic [63:0] event_data = '0;
  logic event_valid = 0;
  wire event_ready;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  kse dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .os_clk(os_clk),
    .os_rst_n(os_rst_n),
    .ingress_data(ingress_data),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .egress_data(egress_data),
    .egress_verdict(egress_verdict),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .cancel_data(cancel_data),
    .cancel_valid(cancel_valid),
    .cancel_credit(cancel_credit),
    .event_data(event_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN STATE
  // Each chain shifts its own 32-bit maximal-length sequence. Any 32 consecutive bits of it occur
  // once in a period, so a window of scan_out bits names the input bit that it is, and the
  // distance to that bit is the chain's length.
  int flop_count;
  int error_count = 0;
  logic [31:0] state [CHAINS];
  bit sequence_bits [CHAINS][$];  // input bit n of a chain, shifted in at its n-th edge
  int position_of [CHAINS][int];  // last 32 input bits, as a key, to the index of the newest
  logic [WINDOW-1:0] recent [CHAINS];  // last scan_out bits, newest in bit 0
  int recent_known [CHAINS];  // how many of them are 0 or 1
  int length [CHAINS];
  bit polarity [CHAINS];
  int matched [CHAINS];
  bit confirmed [CHAINS];

  function automatic bit next_bit(int chain);
    bit feedback = state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0];
    state[chain] = {state[chain][30:0], feedback};
    return feedback;
  endfunction

  function automatic bit chain_on_clock(int chain, bit core_edge, bit os_edge);
    return chain == OS_CHAIN ? os_edge : core_edge;
  endfunction

  // SHIFT ONE PERIOD
  // scan_in changes and scan_out is read at the falling edge, half a period away from the
  // capturing rising edge.
  task automatic shift(bit core_edge, bit os_edge);
    drive_next(core_edge, os_edge);
    #(SHIFT_PERIOD_NS / 2);
    core_clk = core_edge;
    os_clk = os_edge;
    #(SHIFT_PERIOD_NS / 2);
    core_clk = 0;
    os_clk = 0;
  endtask

  task automatic drive_next(bit core_edge, bit os_edge);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_clock(chain, core_edge, os_edge)) begin
        bit value = next_bit(chain);
        int index = sequence_bits[chain].size();
        sequence_bits[chain].push_back(value);
        if (index >= 31) begin
          position_of[chain][int'(state[chain])] = index;
        end
        scan_in[chain] = value;
      end
    end
  endtask

  // The expected scan_out after a chain's n-th edge is input bit n - length, inverted once for
  // every flop, because each scan flop drives the next one's SI from its QN.
  function automatic logic expected(int chain);
    int index = sequence_bits[chain].size() - length[chain];
    return sequence_bits[chain][index] ^ polarity[chain];
  endfunction

  // LENGTH SEARCH
  task automatic observe_unlocked(int chain);
    logic bit_out = scan_out[chain];
    int newest;
    recent[chain] = {recent[chain][WINDOW-2:0], bit_out};
    recent_known[chain] = $isunknown(bit_out) ? 0 : recent_known[chain] + 1;
    if (length[chain] > 0) begin
      if (bit_out === expected(chain)) begin
        matched[chain]++;
        confirmed[chain] = matched[chain] >= CONFIRM;
      end else begin
        length[chain] = 0;
      end
      return;
    end
    if (recent_known[chain] < WINDOW) begin
      return;
    end
    for (int inverted = 0; inverted < 2; inverted++) begin
      int key = int'(inverted ? ~recent[chain] : recent[chain]);
      if (position_of[chain].exists(key)) begin
        newest = position_of[chain][key];
        length[chain] = sequence_bits[chain].size() - newest;
        polarity[chain] = inverted;
        matched[chain] = 0;
      end
    end
  endtask

  // CHECKED SHIFT
  // After its length is known, every scan_out bit of a shifting chain must be the expected one,
  // and a chain whose clock is stopped must hold its output.
  task automatic observe_checked(int chain, bit shifting, ref logic held [CHAINS], input string phase);
    logic bit_out = scan_out[chain];
    if (shifting ? bit_out !== expected(chain) : bit_out !== held[chain]) begin
      error_count++;
      if (error_count <= 20) begin
        $display("SCAN MISMATCH %s chain %0d bit %0d: scan_out %b, expected %b", phase, chain,
          sequence_bits[chain].size(), bit_out, shifting ? expected(chain) : held[chain]);
      end
    end
  endtask

  task automatic checked_phase(string phase, bit core_edge, bit os_edge);
    logic held [CHAINS];
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
      if (chain_on_clock(chain, core_edge, os_edge)) begin
        cycles = length[chain] + CONFIRM > cycles ? length[chain] + CONFIRM : cycles;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(core_edge, os_edge);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe_checked(chain, chain_on_clock(chain, core_edge, os_edge), held, phase);
      end
    end
    $display("SCAN PHASE %s: %0d shifts, %0d mismatches so far", phase, cycles, error_count);
  endtask

  // RUN
  initial begin
    int unlocked;
    int locked_total;
    automatic int shifts = 0;
    if (!$value$plusargs("flops=%d", flop_count) || flop_count <= 0) begin
      $display("SCAN FAIL: +flops=N (the netlist's flop count) is missing");
      $error("kse_scan_tb: no flop count");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) | 32'h1;
      length[chain] = 0;
      recent_known[chain] = 0;
      confirmed[chain] = 0;
    end

    // Both clocks shift until every chain has shown its length. A chain may be no longer than
    // the flops that the confirmed chains leave over.
    forever begin
      shift(1, 1);
      shifts++;
      unlocked = 0;
      locked_total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!confirmed[chain]) begin
          observe_unlocked(chain);
        end else if (scan_out[chain] !== expected(chain)) begin
          $display("SCAN MISMATCH both clocks chain %0d bit %0d: scan_out %b, expected %b", chain,
            sequence_bits[chain].size(), scan_out[chain], expected(chain));
          error_count++;
        end
        if (confirmed[chain]) begin
          locked_total += length[chain];
        end else begin
          unlocked++;
        end
      end
      if (unlocked == 0 || shifts > flop_count - locked_total + WINDOW + CONFIRM) begin
        break;
      end
    end

    locked_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (confirmed[chain]) begin
        locked_total += length[chain];
        $display("SCAN CHAIN %2d: %5d flops on %s, polarity %0d", chain, length[chain],
          chain == OS_CHAIN ? "os_clk" : "core_clk", polarity[chain]);
        if (polarity[chain] != length[chain] % 2) begin
          $display("SCAN FAIL: chain %0d inverts %0d times over %0d flops", chain, polarity[chain],
            length[chain]);
          error_count++;
        end
      end else begin
        $display("SCAN FAIL: chain %0d shows no length after %0d shifts (broken, stuck or X; last scan_out %b)",
          chain, shifts, scan_out[chain]);
        error_count++;
      end
    end
    if (locked_total != flop_count) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist has %0d", locked_total, flop_count);
      error_count++;
    end

    // Each clock alone must shift its own chains through their whole length and leave the
    // other domain's chains standing, which proves that no chain holds a flop of the other clock.
    if (error_count == 0) begin
      checked_phase("core_clk alone", 1, 0);
      checked_phase("os_clk alone", 0, 1);
      checked_phase("both clocks", 1, 1);
    end

    if (error_count == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, locked_total);
    end else begin
      $display("SCAN FAIL: %0d errors", error_count);
      $error("kse_scan_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
