`timescale 1ns/100fs
// Both clock muxes of the routed netlist with SDF delays, switched together at random times
`include "clock_mux_watch.svh"

module clock_mux_netlist_tb;
  logic pcie_g4_clk = 1'b0;
  logic pcie_g3_clk = 1'b0;
  logic usb_g3_clk = 1'b0;
  logic usb_g2_clk = 1'b0;
  logic rate_select = 1'b0;
  logic test_mode = 1'b0;

  // Half periods in ns: each mux's first (full rate) input, then its second
  localparam real PCIE_HALF0 = 1.0;
  localparam real PCIE_HALF1 = 2.0;
  localparam real USB_HALF0 = 1.6;
  localparam real USB_HALF1 = 3.2;

  // Power-up, then the time after a select change from which the output must follow the new
  // input (the integration notes let traffic start again 100 ns after the change)
  localparam real POWER_UP = 300.0;
  localparam real SETTLE = 100.0;

  integer seed = 1;
  integer switches_to_reduced = 0;
  integer switches_to_full = 0;
  real last_change = 0.0;
  logic checking = 1'b0;
  logic steady = 1'b0;

  tpa_top dut (
    .pcie_g4_clk   (pcie_g4_clk),
    .pcie_g3_clk   (pcie_g3_clk),
    .usb_g3_clk    (usb_g3_clk),
    .usb_g2_clk    (usb_g2_clk),
    .rate_sel_pcie (rate_select),
    .rate_sel_usb  (rate_select),
    .test_mode     (test_mode)
  );

  // Input clocks with random phases
  real pcie_phase0;
  real pcie_phase1;
  real usb_phase0;
  real usb_phase1;
  string sdf;

  function automatic real random_ns(input real range_ns);
    random_ns = ($unsigned($random(seed)) % $rtoi(range_ns * 1000.0)) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("BENCH FAIL no SDF given");
      $finish;
    end
    $sdf_annotate(sdf, dut);
    pcie_phase0 = random_ns(2.0 * PCIE_HALF0);
    pcie_phase1 = random_ns(2.0 * PCIE_HALF1);
    usb_phase0 = random_ns(2.0 * USB_HALF0);
    usb_phase1 = random_ns(2.0 * USB_HALF1);
  end

  initial begin
    #0.0001;
    #(pcie_phase0);
    forever #(PCIE_HALF0) pcie_g4_clk = ~pcie_g4_clk;
  end

  initial begin
    #0.0001;
    #(pcie_phase1);
    forever #(PCIE_HALF1) pcie_g3_clk = ~pcie_g3_clk;
  end

  initial begin
    #0.0001;
    #(usb_phase0);
    forever #(USB_HALF0) usb_g3_clk = ~usb_g3_clk;
  end

  initial begin
    #0.0001;
    #(usb_phase1);
    forever #(USB_HALF1) usb_g2_clk = ~usb_g2_clk;
  end

  // Watched points
  wire pcie_mux_output = `PCIE_MUX_OUTPUT;
  wire pcie_leaf = `PCIE_LEAF;
  wire usb_mux_output = `USB_MUX_OUTPUT;
  wire usb_leaf = `USB_LEAF;

  clock_mux_probe #(.NAME("pcie_clk mux_output"), .HALF0(PCIE_HALF0), .HALF1(PCIE_HALF1)) u_pcie_mux_output (
    .point (pcie_mux_output),
    .clk0  (pcie_g4_clk),
    .clk1  (pcie_g3_clk)
  );

  clock_mux_probe #(.NAME("pcie_clk leaf"), .HALF0(PCIE_HALF0), .HALF1(PCIE_HALF1)) u_pcie_leaf (
    .point (pcie_leaf),
    .clk0  (pcie_g4_clk),
    .clk1  (pcie_g3_clk)
  );

  clock_mux_probe #(.NAME("usb_clk mux_output"), .HALF0(USB_HALF0), .HALF1(USB_HALF1)) u_usb_mux_output (
    .point (usb_mux_output),
    .clk0  (usb_g3_clk),
    .clk1  (usb_g2_clk)
  );

  clock_mux_probe #(.NAME("usb_clk leaf"), .HALF0(USB_HALF0), .HALF1(USB_HALF1)) u_usb_leaf (
    .point (usb_leaf),
    .clk0  (usb_g3_clk),
    .clk1  (usb_g2_clk)
  );

  // Both selects change together, as the integration notes require
  task automatic change_rates;
    u_pcie_mux_output.select_changed();
    u_pcie_leaf.select_changed();
    u_usb_mux_output.select_changed();
    u_usb_leaf.select_changed();
    rate_select = ~rate_select;
    last_change = $realtime;
    if (rate_select) switches_to_reduced = switches_to_reduced + 1;
    else switches_to_full = switches_to_full + 1;
  endtask

  integer errors;

  initial begin
    // Power-up from unknown flop contents in full mode, then the steady pulses of the first inputs
    #(POWER_UP);
    checking = 1'b1;
    steady = 1'b1;
    #(200.0);
    steady = 1'b0;

    // A select that reverses before the previous switch has finished can enable both inputs at
    // once (seen up to about 30 ns after a change), so each select stands 100 to 300 ns
    while (switches_to_reduced < 100 || switches_to_full < 100) begin
      change_rates();
      #(SETTLE + random_ns(2.0 * SETTLE));
    end
    #(2.0 * SETTLE);
    change_rates();
    #(2.0 * SETTLE);

    $display("SWITCHES to_reduced %0d to_full %0d", switches_to_reduced, switches_to_full);
    u_pcie_mux_output.summary();
    u_pcie_leaf.summary();
    u_usb_mux_output.summary();
    u_usb_leaf.summary();
    errors = u_pcie_mux_output.errors + u_pcie_leaf.errors + u_usb_mux_output.errors + u_usb_leaf.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule

// Pulse widths, periods and delays at one point of a muxed clock
module clock_mux_probe #(
  parameter string NAME = "",
  parameter real HALF0 = 1.0,
  parameter real HALF1 = 2.0
) (
  input wire point,
  input wire clk0,
  input wire clk1
);
  localparam real LIMIT = (HALF0 < HALF1) ? HALF0 : HALF1;
  localparam real TOLERANCE = 0.0005;

  integer errors = 0;
  integer pulses = 0;
  integer periods = 0;
  integer periods_since_change = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real steady_shortest = 1.0e9;
  real bound;
  real last_edge = 0.0;
  real last_rise = -1.0;
  real clk0_rise = 0.0;
  real clk0_fall = 0.0;
  real clk1_rise = 0.0;
  real clk1_fall = 0.0;
  real width;
  real period;
  real delay;
  real delays [0:1][0:1];
  logic measured [0:1][0:1];

  initial begin
    measured[0][0] = 1'b0;
    measured[0][1] = 1'b0;
    measured[1][0] = 1'b0;
    measured[1][1] = 1'b0;
  end

  always @(posedge clk0) clk0_rise = $realtime;
  always @(negedge clk0) clk0_fall = $realtime;
  always @(posedge clk1) clk1_rise = $realtime;
  always @(negedge clk1) clk1_fall = $realtime;

  function automatic logic settled;
    settled = $realtime - clock_mux_netlist_tb.last_change >= clock_mux_netlist_tb.SETTLE;
  endfunction

  // The distortion of the tree's rise and fall delays shortens one phase of every steady pulse,
  // so each pulse is held to the shortest steady pulse of the first input at the same point,
  // which the report gives beside the limit
  always @(clock_mux_netlist_tb.steady) begin
    if (!clock_mux_netlist_tb.steady) begin
      bound = (steady_shortest < LIMIT) ? steady_shortest : LIMIT;
      if (steady_shortest > LIMIT + 0.1) begin
        $display("ERROR %s: no steady pulse of the first input", NAME);
        errors = errors + 1;
      end
    end
  end

  always @(point) begin
    if (clock_mux_netlist_tb.checking) begin
      if (point !== 1'b0 && point !== 1'b1) begin
        $display("ERROR %0.4f ns %s: unknown level %b", $realtime, NAME, point);
        errors = errors + 1;
      end else begin
        width = $realtime - last_edge;
        pulses = pulses + 1;
        if (point == 1'b0 && width < shortest_high) shortest_high = width;
        if (point == 1'b1 && width < shortest_low) shortest_low = width;
        if (clock_mux_netlist_tb.steady && width < steady_shortest) steady_shortest = width;
        if (!clock_mux_netlist_tb.steady && width < bound - TOLERANCE) begin
          if (point) $display("ERROR %0.4f ns %s: low pulse of %0.4f ns, bound %0.4f ns", $realtime, NAME, width, bound);
          else $display("ERROR %0.4f ns %s: high pulse of %0.4f ns, bound %0.4f ns", $realtime, NAME, width, bound);
          errors = errors + 1;
        end
      end
    end
    last_edge = $realtime;
  end

  // Once settled, the output follows the selected input with its period and a fixed delay
  always @(point) begin
    if (clock_mux_netlist_tb.checking && settled() && (point === 1'b0 || point === 1'b1)) begin
      if (clock_mux_netlist_tb.rate_select) delay = $realtime - (point ? clk1_rise : clk1_fall);
      else delay = $realtime - (point ? clk0_rise : clk0_fall);
      if (!measured[clock_mux_netlist_tb.rate_select][point]) begin
        delays[clock_mux_netlist_tb.rate_select][point] = delay;
        measured[clock_mux_netlist_tb.rate_select][point] = 1'b1;
      end else if (delay > delays[clock_mux_netlist_tb.rate_select][point] + TOLERANCE
                   || delay < delays[clock_mux_netlist_tb.rate_select][point] - TOLERANCE) begin
        $display("ERROR %0.4f ns %s: delay %0.4f ns from the selected input, earlier %0.4f ns", $realtime,
                 NAME, delay, delays[clock_mux_netlist_tb.rate_select][point]);
        errors = errors + 1;
      end
    end
  end

  always @(posedge point) begin
    if (clock_mux_netlist_tb.checking && settled() && last_rise >= clock_mux_netlist_tb.last_change
        + clock_mux_netlist_tb.SETTLE) begin
      period = $realtime - last_rise;
      periods = periods + 1;
      periods_since_change = periods_since_change + 1;
      if (period > 2.0 * (clock_mux_netlist_tb.rate_select ? HALF1 : HALF0) + TOLERANCE
          || period < 2.0 * (clock_mux_netlist_tb.rate_select ? HALF1 : HALF0) - TOLERANCE) begin
        $display("ERROR %0.4f ns %s: period %0.4f ns with rate select %b", $realtime, NAME, period,
                 clock_mux_netlist_tb.rate_select);
        errors = errors + 1;
      end
    end
    last_rise = $realtime;
  end

  // A select that stood long enough must have produced whole periods of its input
  task automatic select_changed;
    real stood;
    real needed;
    begin
      stood = $realtime - clock_mux_netlist_tb.last_change;
      needed = clock_mux_netlist_tb.SETTLE + 6.0 * (clock_mux_netlist_tb.rate_select ? HALF1 : HALF0);
      if (clock_mux_netlist_tb.checking && stood >= needed && periods_since_change == 0) begin
        $display("ERROR %0.4f ns %s: no clock %0.1f ns after the select changed", $realtime, NAME, stood);
        errors = errors + 1;
      end
      periods_since_change = 0;
    end
  endtask

  task automatic summary;
    begin
      if (!measured[0][0] || !measured[0][1] || !measured[1][0] || !measured[1][1]) begin
        $display("ERROR %s: a delay was never measured", NAME);
        errors = errors + 1;
      end
      $display("PULSES %s pulses %0d periods %0d high %0.4f low %0.4f steady %0.4f limit %0.4f bound %0.4f errors %0d",
               NAME, pulses, periods, shortest_high, shortest_low, steady_shortest, LIMIT, bound, errors);
      $display("DELAYS %s full rise %0.4f fall %0.4f reduced rise %0.4f fall %0.4f", NAME,
               delays[0][1], delays[0][0], delays[1][1], delays[1][0]);
    end
  endtask
endmodule
