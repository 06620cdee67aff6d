module kse_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.969697;
  localparam real OS_PERIOD_NS = 1.28;
  localparam real RESET_LENGTH_NS = 10.24;
  localparam int INGRESS_READY_EDGE = 5;  // edges after the pins fall from which each output is low
  localparam int CORE_VALID_EDGE = 6;
  localparam int EVENT_READY_EDGE = 5;
  localparam int CREDITS_GIVEN = 4;
  localparam int QUIET_CYCLES = 40;
  localparam int WAIT_LIMIT = 200;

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
  logic egress_ready = 1;
  wire [63:0] cancel_data;
  wire cancel_valid;
  logic cancel_credit = 0;
  logic [63:0] event_data = '0;
  logic event_valid = 0;
  wire event_ready;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  // CLOCKS
  // os_clk starts at a random phase against core_clk, so each seed meets the crossings at a
  // different point.
  real os_phase_ns;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    os_phase_ns = ($urandom % 1280) / 1000.0;
    #(os_phase_ns);
    forever #(OS_PERIOD_NS / 2) os_clk = ~os_clk;
  end

  // CONTROL OUTPUT MONITOR
  // Edges are counted from the fall of the reset pins. From the edge at which the interface
  // specification has an output low, that output is sampled at every falling edge of its clock
  // to the end of the run: it must be 0 or 1 throughout, and 0 while the pins are low.
  int error_count = 0;
  bit reset_fell = 0;
  int core_edges = 0;
  int os_edges = 0;

  always @(posedge core_clk) begin
    if (reset_fell) begin
      core_edges++;
    end
  end

  always @(posedge os_clk) begin
    if (reset_fell) begin
      os_edges++;
    end
  end

  task automatic judge(string name, logic [15:0] value, int edges, int from_edge);
    if (edges < from_edge) begin
      return;
    end
    if ($isunknown(value)) begin
      error_count++;
      if (error_count <= 20) begin
        $display("RESET X: %s is %b at %0t ps, %0d edges after the reset fall", name, value, $time, edges);
      end
    end else if (!core_rst_n && value != '0) begin
      error_count++;
      $display("RESET X: %s is high during reset at %0t ps", name, $time);
    end
  endtask

  always @(negedge core_clk) begin
    judge("ingress_ready", 16'(ingress_ready), core_edges, INGRESS_READY_EDGE);
    judge("egress_valid", 16'(egress_valid), core_edges, CORE_VALID_EDGE);
    judge("cancel_valid", 16'(cancel_valid), core_edges, CORE_VALID_EDGE);
  end

  // scan_out is a test output and is not judged here. On the stitched netlist each bit is the last
  // flop of a chain, and a chain may end on a data flop that no reset clears.

  always @(negedge os_clk) begin
    judge("event_ready", 16'(event_ready), os_edges, EVENT_READY_EDGE);
  end

  // EGRESS AND CANCEL MONITOR
  int egress_count = 0;
  int cancel_count = 0;
  logic [255:0] egress_seen;
  logic [7:0] verdict_seen;
  logic [63:0] cancel_seen;

  always @(negedge core_clk) begin
    if (egress_valid === 1'b1 && egress_ready) begin
      egress_count++;
      egress_seen = egress_data;
      verdict_seen = egress_verdict;
    end
    if (cancel_valid === 1'b1) begin
      cancel_count++;
      cancel_seen = cancel_data;
    end
  end

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Presents a message at a falling edge and holds it until ingress_ready has taken it.
  task automatic send(logic [255:0] message, string name);
    int waited = 0;
    @(negedge core_clk);
    ingress_data = message;
    ingress_valid = 1;
    while (ingress_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    ingress_valid = 0;
    ingress_data = '0;
    if (waited >= WAIT_LIMIT) begin
      $display("RESET X: the %s was not taken within %0d cycles", name, WAIT_LIMIT);
      error_count++;
    end
  endtask

  logic [255:0] order;
  logic [255:0] report;
  logic [63:0] rest_word;
  int waited;
  realtime reset_fall_ns;

  initial begin
    // Power-up: every register unknown, the pins inactive for a few cycles of random length.
    core_cycles(3 + $urandom % 5);
    #(($urandom % 970) / 1000.0);

    // Both resets at the minimum length.
    core_rst_n = 0;
    os_rst_n = 0;
    reset_fell = 1;
    reset_fall_ns = $realtime;
    #(RESET_LENGTH_NS);
    core_rst_n = 1;
    os_rst_n = 1;
    $display("RESET: both pins low from %.3f ns for %.2f ns, os_clk phase %.3f ns", reset_fall_ns,
      RESET_LENGTH_NS, os_phase_ns);

    // One NEW order with random fields.
    order = {8{$urandom}};
    order[255:252] = 4'h1;
    send(order, "NEW order");

    waited = 0;
    while (egress_count == 0 && waited < WAIT_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (egress_count != 1 || egress_seen !== order || verdict_seen !== 8'd0) begin
      $display("RESET X: the order came back %0d times, data %s, verdict %h", egress_count,
        egress_seen === order ? "equal" : "different", verdict_seen);
      error_count++;
    end

    // The order rests at index 0. A REST into an index that reset cleared is no protocol error,
    // so the STATUS word that a CONFIG then asks for carries reason 4 (report) and no sticky bit.
    rest_word = '0;
    rest_word[20:19] = 2'd1;
    rest_word[18:9] = 10'd0;
    rest_word[8:0] = order[8:0];
    @(negedge os_clk);
    event_data = rest_word;
    event_valid = 1;
    waited = 0;
    while (event_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge os_clk);
      waited++;
    end
    @(negedge os_clk);
    event_valid = 0;
    event_data = '0;
    if (waited >= WAIT_LIMIT) begin
      $display("RESET X: event_ready did not rise within %0d os_clk cycles", WAIT_LIMIT);
      error_count++;
    end

    report = '0;
    report[255:252] = 4'h4;
    report[1] = 1'b1;
    core_cycles(QUIET_CYCLES);
    send(report, "CONFIG status report");
    core_cycles(QUIET_CYCLES);
    @(negedge core_clk);
    cancel_credit = 1;
    core_cycles(CREDITS_GIVEN);
    cancel_credit = 0;
    core_cycles(QUIET_CYCLES);

    if (egress_count != 1) begin
      $display("RESET X: %0d messages left the egress, one expected", egress_count);
      error_count++;
    end
    if (cancel_count != 1 || cancel_seen[63:62] !== 2'd3 || cancel_seen[3:0] !== 4'd4
        || cancel_seen[9:4] !== 6'd0 || cancel_seen[19:16] !== 4'd0) begin
      $display("RESET X: %0d cancel words, the last %h, one STATUS report with no sticky bit expected",
        cancel_count, cancel_seen);
      error_count++;
    end

    if (error_count == 0) begin
      $display("RESET X PASS: ingress_ready known from core_clk edge %0d, egress_valid and cancel_valid from edge %0d, event_ready from os_clk edge %0d after the reset fall to the end at %0t ps; order returned, one STATUS report",
        INGRESS_READY_EDGE, CORE_VALID_EDGE, EVENT_READY_EDGE, $time);
    end else begin
      $display("RESET X FAIL: %0d errors", error_count);
      $error("kse_reset_x_tb: %0d errors", error_count);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("RESET X FAIL: watchdog");
    $error("kse_reset_x_tb: watchdog");
    $finish;
  end

endmodule
