`timescale 1ns / 1ps

// Self-checking testbench of tpa_top, one run per +test=NAME
module tpa_tb;

  `include "tpa_vectors.svh"

  localparam int SLOTS = 64;
  localparam int SEGMENT_DWS = 64;
  localparam logic [5:0] NODE_ID = 6'd1;
  localparam logic [31:0] ID_VALUE = 32'h5450_4101;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] HOP_ID_RESET = 32'h0001_0001;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_HOP_ID = 8'h02;
  localparam logic [7:0] ADDRESS_LINK_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_TX_PACKETS = 8'h04;
  localparam logic [7:0] ADDRESS_RX_PACKETS = 8'h05;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_HEC_ERRORS = 8'h07;
  localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h08;
  localparam logic [7:0] ADDRESS_RX_DROPS = 8'h09;

  // Traffic mixes
  localparam int MIX_RANDOM = 0;
  localparam int MIX_SMALL = 1;
  localparam int MIX_FULL = 2;
  localparam int MIX_MINIMUM = 3;
  localparam int MIX_DLLP = 4;
  localparam int MIX_DLLP_RUNS = 5;

  // Sink ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_BURSTS = 3;

  // Far-end beat flags
  localparam int BEAT_START = 1;
  localparam int BEAT_LAST = 2;
  localparam int BEAT_PACKET_END = 4;
  localparam int BEAT_BORROW = 8;
  localparam int BEAT_NO_CREDIT = 16;
  localparam int BEAT_DISCARDED = 32;

  // Ring expectation kinds
  localparam int RING_IDLE = 0;
  localparam int RING_FORWARD = 1;
  localparam int RING_RESPONSE = 2;
  localparam int RING_STATUS = 3;

  localparam int WINDOW_PREFIX = 1;
  localparam int WINDOW_SUFFIX = 2;

  class pcie_packet;
    logic [31:0] words[$];
    logic [2:0] kind;
    int index;
    longint accept_beat;
    realtime accept_time;
    int window;

    function int length();
      return words.size();
    endfunction

    function int segments();
      return (words.size() + SEGMENT_DWS - 1) / SEGMENT_DWS;
    endfunction

    function int pcie_beats();
      return (words.size() + 3) / 4;
    endfunction

    function int tunnel_beats();
      int total;
      int remaining;
      int size;
      total = 0;
      remaining = words.size();
      while (remaining > 0) begin
        size = remaining > SEGMENT_DWS ? SEGMENT_DWS : remaining;
        total += (size + 4) / 4;
        remaining -= size;
      end
      return total;
    endfunction
  endclass

  // Clocks
  real core_period = 0.941;
  real pcie_fast_period = 2.0;
  real pcie_slow_period = 4.0;
  real usb_fast_period = 3.2;
  real usb_slow_period = 6.4;
  real ring_period = 10.0;

  logic core_clk = 1'b0;
  logic pcie_g4_clk = 1'b0;
  logic pcie_g3_clk = 1'b0;
  logic usb_g3_clk = 1'b0;
  logic usb_g2_clk = 1'b0;
  logic ring_clk = 1'b0;

  function automatic real high_time(input real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(high_time(core_period));
      core_clk = 1'b0;
      #(core_period - high_time(core_period));
    end
  end

  initial begin
    #0.55;
    forever begin
      pcie_g4_clk = 1'b1;
      #(high_time(pcie_fast_period));
      pcie_g4_clk = 1'b0;
      #(pcie_fast_period - high_time(pcie_fast_period));
    end
  end

  initial begin
    #1.3;
    forever begin
      pcie_g3_clk = 1'b1;
      #(high_time(pcie_slow_period));
      pcie_g3_clk = 1'b0;
      #(pcie_slow_period - high_time(pcie_slow_period));
    end
  end

  initial begin
    #0.9;
    forever begin
      usb_g3_clk = 1'b1;
      #(high_time(usb_fast_period));
      usb_g3_clk = 1'b0;
      #(usb_fast_period - high_time(usb_fast_period));
    end
  end

  initial begin
    #2.1;
    forever begin
      usb_g2_clk = 1'b1;
      #(high_time(usb_slow_period));
      usb_g2_clk = 1'b0;
      #(usb_slow_period - high_time(usb_slow_period));
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(high_time(ring_period));
      ring_clk = 1'b0;
      #(ring_period - high_time(ring_period));
    end
  end

  // Ports
  logic rate_sel_pcie = 1'b0;
  logic rate_sel_usb = 1'b0;
  logic core_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;
  logic usb_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;
  logic [127:0] pcie_in_data = '0;
  logic pcie_in_valid = 1'b0;
  logic pcie_in_ready;
  logic [127:0] pcie_out_data;
  logic pcie_out_valid;
  logic pcie_out_ready = 1'b0;
  logic pcie_pm_l1_req = 1'b0;
  logic pcie_pm_l1_ack;
  logic pcie_pm_exit;
  logic [127:0] usb_in_data = '0;
  logic usb_in_last = 1'b0;
  logic usb_in_valid = 1'b0;
  logic usb_in_ready;
  logic [127:0] usb_out_data;
  logic usb_out_last;
  logic usb_out_valid;
  logic usb_out_ready = 1'b0;
  logic usb_credit_in_valid = 1'b0;
  logic [6:0] usb_credit_in_count = '0;
  logic usb_credit_out_valid;
  logic [6:0] usb_credit_out_count;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;

  tpa_top dut (
    .core_clk(core_clk),
    .pcie_g4_clk(pcie_g4_clk),
    .pcie_g3_clk(pcie_g3_clk),
    .usb_g3_clk(usb_g3_clk),
    .usb_g2_clk(usb_g2_clk),
    .ring_clk(ring_clk),
    .rate_sel_pcie(rate_sel_pcie),
    .rate_sel_usb(rate_sel_usb),
    .core_rst_n(core_rst_n),
    .pcie_rst_n(pcie_rst_n),
    .usb_rst_n(usb_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pcie_in_data(pcie_in_data),
    .pcie_in_valid(pcie_in_valid),
    .pcie_in_ready(pcie_in_ready),
    .pcie_out_data(pcie_out_data),
    .pcie_out_valid(pcie_out_valid),
    .pcie_out_ready(pcie_out_ready),
    .pcie_pm_l1_req(pcie_pm_l1_req),
    .pcie_pm_l1_ack(pcie_pm_l1_ack),
    .pcie_pm_exit(pcie_pm_exit),
    .usb_in_data(usb_in_data),
    .usb_in_last(usb_in_last),
    .usb_in_valid(usb_in_valid),
    .usb_in_ready(usb_in_ready),
    .usb_out_data(usb_out_data),
    .usb_out_last(usb_out_last),
    .usb_out_valid(usb_out_valid),
    .usb_out_ready(usb_out_ready),
    .usb_credit_in_valid(usb_credit_in_valid),
    .usb_credit_in_count(usb_credit_in_count),
    .usb_credit_out_valid(usb_credit_out_valid),
    .usb_credit_out_count(usb_credit_out_count),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // The bench follows the clock that each rate select picks
  wire pcie_clk_tb = rate_sel_pcie ? pcie_g3_clk : pcie_g4_clk;
  wire usb_clk_tb = rate_sel_usb ? usb_g2_clk : usb_g3_clk;

  // Run control and results
  string test_name = "";
  int error_count = 0;
  logic [31:0] random_state = 32'h2545_F491;
  bit checks_armed = 1'b0;
  longint core_cycles = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("run %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 12) begin
      finish_run();
    end
  endfunction

  // A broken packet stream makes every later comparison meaningless, so the run stops here.
  // $finish takes effect at the end of the time step, so the link processes stop at once.
  bit run_stopped = 1'b0;

  function automatic void fatal(input string message);
    run_stopped = 1'b1;
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    finish_run();
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int minimum(input int a, input int b);
    return a < b ? a : b;
  endfunction

  // Header check code and header
  function automatic logic [7:0] header_check_code(input logic [23:0] fields);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ fields[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] make_header(input logic [10:0] hop_id, input bit first, input bit last,
                                              input logic [2:0] kind, input int length);
    logic [23:0] fields;
    fields = {hop_id, first, last, kind, 1'b0, 7'(length)};
    return {fields, header_check_code(fields)};
  endfunction

  // PCIe packets
  function automatic pcie_packet new_tlp(input int length);
    pcie_packet packet;
    logic [31:0] upper;
    packet = new();
    upper = random_word();
    packet.kind = 3'd0;
    packet.words.push_back({upper[31:15], 7'(length >> 4), 4'(length), 4'hF});
    for (int i = 1; i < length; i++) begin
      packet.words.push_back(random_word());
    end
    return packet;
  endfunction

  function automatic pcie_packet new_dllp();
    pcie_packet packet;
    logic [31:0] upper;
    packet = new();
    upper = random_word();
    packet.kind = 3'd1;
    packet.words.push_back({upper[31:16], 16'hACF0});
    packet.words.push_back(random_word());
    return packet;
  endfunction

  function automatic pcie_packet new_mixed_packet(input int mix, input int index);
    int choice;
    case (mix)
      MIX_SMALL: return index % 5 == 4 ? new_dllp() : new_tlp(5);
      MIX_FULL: return new_tlp(70);
      MIX_MINIMUM: return new_tlp(5);
      MIX_DLLP: return new_dllp();
      MIX_DLLP_RUNS: return random_below(100) < 85 ? new_dllp() : new_tlp(5 + random_below(8));
      default: begin
        choice = random_below(100);
        if (choice < 25) return new_dllp();
        if (choice < 60) return new_tlp(5 + random_below(8));
        if (choice < 90) return new_tlp(13 + random_below(118));
        if (choice < 98) return new_tlp(131 + random_below(390));
        return new_tlp(521 + random_below(511));
      end
    endcase
  endfunction

  function automatic pcie_packet new_packet(input int mix, input int index);
    pcie_packet packet;
    packet = new_mixed_packet(mix, index);
    packet.index = index;
    return packet;
  endfunction

  // Loss windows hold the packets that a reset may have lost, as a prefix or a suffix of the window
  int window_mode[256];
  bit window_skipped[256];
  bit window_delivered[256];
  int window_count = 0;
  int packets_lost = 0;

  function automatic int open_window(input int mode);
    window_count++;
    if (window_count >= 256) begin
      fatal("too many reset windows");
    end
    window_mode[window_count] = mode;
    window_skipped[window_count] = 1'b0;
    window_delivered[window_count] = 1'b0;
    return window_count;
  endfunction

  function automatic bit window_allows_loss(input pcie_packet packet, input string where);
    int window;
    window = packet.window;
    if (window == 0) begin
      return 1'b0;
    end
    if (window_mode[window] == WINDOW_PREFIX && window_delivered[window]) begin
      fail($sformatf("%s: packet lost after a later one of the same reset was delivered", where));
    end
    window_skipped[window] = 1'b1;
    packets_lost++;
    return 1'b1;
  endfunction

  function automatic void window_note_delivery(input pcie_packet packet, input string where);
    int window;
    window = packet.window;
    if (window == 0) begin
      return;
    end
    if (window_mode[window] == WINDOW_SUFFIX && window_skipped[window]) begin
      fail($sformatf("%s: packet delivered after an earlier one of the same reset was lost", where));
    end
    window_delivered[window] = 1'b1;
  endfunction

  // Transmit direction, PCIe in and tunneled packets out
  logic [31:0] transmit_words[$];
  bit transmit_word_ends[$];
  pcie_packet transmit_queued[$];
  pcie_packet transmit_expected[$];
  bit transmit_traffic = 1'b0;
  int transmit_mix = MIX_RANDOM;
  int transmit_generated = 0;
  int transmit_gap_percent = 10;
  int transmit_idle_percent = 30;
  longint transmit_accepted_beats = 0;
  int transmit_accepted_packets = 0;
  int transmit_delivered_packets = 0;
  logic [10:0] transmit_hop = 11'd1;

  // Receive direction, tunneled packets in and PCIe out
  logic [127:0] receive_beat_data[$];
  int receive_beat_flags[$];
  pcie_packet receive_queued[$];
  pcie_packet receive_expected[$];
  bit receive_traffic = 1'b0;
  int receive_mix = MIX_RANDOM;
  int receive_budget = -1;
  int receive_generated = 0;
  int receive_gap_percent = 10;
  int receive_corrupt_percent = 0;
  longint receive_accepted_beats = 0;
  int receive_delivered_packets = 0;
  logic [10:0] receive_hop = 11'd1;
  int expected_hec_errors = 0;
  int expected_dropped_segments = 0;

  // Far end of the USB4 path
  int far_receive_credits = 0;
  longint far_receive_granted = 0;
  longint far_receive_spent = 0;
  longint far_transmit_granted = 0;
  longint far_transmit_spent = 0;
  realtime far_return_due[$];
  realtime far_return_last = 0.0;
  int far_return_delay_min = 20;
  int far_return_delay_span = 150;
  int far_return_allowance = -1;
  bit far_initial_grant = 1'b1;
  int far_initial_wait = 24;
  realtime far_hold_until = 0.0;
  real far_hold_after_core = 0.0;
  realtime core_release_time = 0.0;
  bit check_usb_in_ready = 1'b1;
  realtime usb_in_last_move_time = 0.0;
  logic [1:0] transmit_link_states[$];
  int transmit_queue_at_link_state = 0;

  // Power-on grant burst
  int burst_credits = 0;
  int burst_grants = 0;
  realtime burst_last_launch = 0.0;
  bit burst_checked = 1'b0;

  // Release edges, counted from the first edge of the port's clock after the reset ends. At the
  // capacity clocks the core's first grant step can miss the USB4 end's third edge.
  localparam int READY_RISE_EDGE = 6;
  localparam int RING_FIRST_EDGE = 3;
  int grant_edge_first = 5;
  int grant_edge_last = 5;
  bit usb_grant_due = 1'b1;
  bit usb_grant_seen = 1'b0;
  int pcie_first_moves = 0;
  int usb_first_moves = 0;
  logic [31:0] link_status_held = '0;

  // Sink patterns
  int pcie_out_ready_mode = READY_RANDOM;
  int usb_out_ready_mode = READY_RANDOM;
  int usb_out_ready_percent = 85;
  bit l1_request = 1'b0;

  // Reset requests, served by the process of each domain
  bit pcie_reset_request = 1'b0;
  bit pcie_release_request = 1'b0;
  bit usb_reset_request = 1'b0;
  bit usb_release_request = 1'b0;
  bit core_reset_request = 1'b0;
  bit core_release_request = 1'b0;
  bit ring_reset_request = 1'b0;
  bit ring_release_request = 1'b0;
  bit pcie_abort_pending = 1'b0;
  bit usb_abort_pending = 1'b0;
  bit reset_on_busy_output = 1'b0;

  // Credit loop latency at the ports
  bit latency_enable = 1'b0;
  realtime latency_slot_ends[$];
  realtime latency_grants[$];
  real latency_worst = -1000.0;
  real latency_limit = 0.0;
  int latency_samples = 0;

  // Packets held back before mix A. A full buffer ties the writer to the slots that the reader
  // frees, which is the offset that meets most often in the banks.
  localparam int CAPACITY_TRANSMIT_WORST_HOLD = SLOTS;
  localparam int CAPACITY_RECEIVE_WORST_HOLD = SLOTS;

  // Capacity window, from the end of one packet group to the end of a later one
  bit capacity_counting = 1'b0;
  int capacity_group = 1;
  longint capacity_transmit_dws = 0;
  longint capacity_receive_dws = 0;
  longint capacity_transmit_first[2];
  longint capacity_transmit_last[2];
  longint capacity_receive_first[2];
  longint capacity_receive_last[2];
  int capacity_transmit_held[2];
  int capacity_receive_held[2];

  // Activity
  realtime last_output_time = 0.0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Stamp cycle and payload count at the end of every packet that closes a group of the mix, and
  // keep the range of packets held between the input and the output at those ends
  function automatic void capacity_stamp(input pcie_packet packet, input longint dws, input int held,
                                         inout longint first[2], inout longint last[2], inout int held_range[2]);
    if (!capacity_counting || packet.index % capacity_group != capacity_group - 1) begin
      return;
    end
    if (first[0] < 0 || held < held_range[0]) begin
      held_range[0] = held;
    end
    if (first[0] < 0 || held > held_range[1]) begin
      held_range[1] = held;
    end
    if (first[0] < 0) begin
      first[0] = core_cycles;
      first[1] = dws;
    end
    last[0] = core_cycles;
    last[1] = dws;
  endfunction

  // Core reset, served on the core clock
  always @(negedge core_clk) begin
    if (core_reset_request && core_rst_n) begin
      core_rst_n = 1'b0;
      core_reset_request = 1'b0;
      pcie_abort_pending = 1'b1;
      usb_abort_pending = 1'b1;
      usb_grant_due = 1'b1;
    end else if (core_release_request && !core_rst_n) begin
      core_rst_n = 1'b1;
      core_release_request = 1'b0;
      core_release_time = $realtime;
    end
  end

  // A core reset loses every packet in flight. The queues are cleared once both link processes have
  // taken the transfers of the edges before the reset. The core takes up the written configuration
  // again, so the HopIDs stay.
  function automatic void core_path_reset();
    packets_lost += transmit_expected.size() + receive_expected.size();
    transmit_expected.delete();
    receive_expected.delete();
    transmit_accepted_packets = 0;
    receive_delivered_packets = 0;
    transmit_link_states.delete();
    latency_enable = 1'b0;
  endfunction

  // Outputs stay low from the first edge in reset until two edges after release
  bit pcie_quiet = 1'b1;
  bit pcie_quiet_reported = 1'b0;
  int pcie_quiet_after = 2;
  int pcie_up_edges = 0;
  bit l1_request_seen = 1'b0;
  realtime l1_fall_edge = 0.0;
  bit pcie_edge_in_reset = 1'b1;
  realtime pcie_edge_time = 0.0;
  bit usb_quiet = 1'b1;
  bit usb_quiet_reported = 1'b0;
  bit usb_quiet_last = 1'b1;
  int usb_quiet_after = 2;
  int usb_up_edges = 0;
  bit usb_edge_in_reset = 1'b1;
  realtime usb_edge_time = 0.0;
  bit ring_quiet = 1'b1;
  bit ring_quiet_reported = 1'b0;
  int ring_quiet_after = 2;
  bit ring_edge_in_reset = 1'b1;
  int ring_crossing_up_edges = 0;

  always @(posedge pcie_clk_tb) begin
    pcie_edge_time = $realtime;
    pcie_edge_in_reset = !pcie_rst_n || !core_rst_n;
    pcie_up_edges = pcie_edge_in_reset ? 0 : pcie_up_edges + 1;
    if (l1_request_seen && !pcie_pm_l1_req) begin
      l1_fall_edge = $realtime;
    end
    l1_request_seen = pcie_pm_l1_req;
    if (pcie_edge_in_reset) begin
      pcie_quiet = 1'b1;
      pcie_quiet_after = 2;
    end else if (pcie_quiet_after > 0) begin
      pcie_quiet = 1'b1;
      pcie_quiet_after--;
    end else begin
      pcie_quiet = 1'b0;
    end
  end

  always @(posedge usb_clk_tb) begin
    usb_edge_time = $realtime;
    usb_edge_in_reset = !usb_rst_n || !core_rst_n;
    usb_up_edges = usb_edge_in_reset ? 0 : usb_up_edges + 1;
    if (usb_edge_in_reset) begin
      usb_quiet_last = !usb_rst_n;
      usb_quiet = 1'b1;
      usb_quiet_after = 2;
    end else if (usb_quiet_after > 0) begin
      usb_quiet = 1'b1;
      usb_quiet_after--;
    end else begin
      usb_quiet = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge_in_reset = !ring_rst_n;
    ring_crossing_up_edges = ring_rst_n && core_rst_n ? ring_crossing_up_edges + 1 : 0;
    if (ring_edge_in_reset) begin
      ring_quiet = 1'b1;
      ring_quiet_after = 2;
    end else if (ring_quiet_after > 0) begin
      ring_quiet = 1'b1;
      ring_quiet_after--;
    end else begin
      ring_quiet = 1'b0;
    end
  end

  // The k-th freed slot is paired with the k-th granted credit. Every credit of a
  // packet counts from the move of the packet's final beat on pcie_out.
  function automatic void latency_pair();
    real delay;
    while (latency_slot_ends.size() > 0 && latency_grants.size() > 0) begin
      delay = latency_grants.pop_front() - latency_slot_ends.pop_front();
      latency_samples++;
      if (delay > latency_worst) begin
        latency_worst = delay;
      end
      if (delay > latency_limit) begin
        fail($sformatf("credit grant %0.3f ns after the packet's final beat moved, limit %0.3f ns", delay,
                       latency_limit));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // PCIe controller with its stream driver, output sink and power management pins

  logic [31:0] pcie_offer_words[4];
  bit pcie_offer_ends[4];
  bit pcie_in_offered = 1'b0;
  bit pcie_in_ready_seen = 1'b0;
  bit pcie_out_valid_seen = 1'b0;
  logic [127:0] pcie_out_data_seen = '0;
  pcie_packet pcie_current = null;
  int pcie_offset = 0;
  bit pcie_first_access = 1'b0;
  bit pcie_ready_held = 1'b0;

  function automatic void queue_transmit_packet(input pcie_packet packet, input int idle_words);
    for (int i = 0; i < idle_words; i++) begin
      transmit_words.push_back(32'h0);
      transmit_word_ends.push_back(1'b0);
    end
    foreach (packet.words[i]) begin
      transmit_words.push_back(packet.words[i]);
      transmit_word_ends.push_back(i == packet.words.size() - 1);
    end
    transmit_queued.push_back(packet);
  endfunction

  function automatic void generate_transmit();
    int idle;
    while (transmit_traffic && transmit_words.size() < 64) begin
      idle = 0;
      if (transmit_mix == MIX_RANDOM && random_below(100) < transmit_idle_percent) begin
        idle = random_below(10) == 0 ? 1 + random_below(12) : 1 + random_below(3);
      end
      queue_transmit_packet(new_packet(transmit_mix, transmit_generated), idle);
      transmit_generated++;
    end
  endfunction

  function automatic void accept_transmit_beat();
    pcie_packet packet;
    for (int i = 0; i < 4; i++) begin
      if (pcie_offer_ends[i]) begin
        packet = transmit_queued.pop_front();
        packet.accept_beat = transmit_accepted_beats;
        packet.accept_time = $realtime;
        packet.window = 0;
        transmit_expected.push_back(packet);
        transmit_accepted_packets++;
      end
    end
    transmit_accepted_beats++;
    pcie_in_offered = 1'b0;
  endfunction

  function automatic void offer_transmit_beat();
    for (int i = 0; i < 4; i++) begin
      if (transmit_words.size() > 0) begin
        pcie_offer_words[i] = transmit_words.pop_front();
        pcie_offer_ends[i] = transmit_word_ends.pop_front();
      end else begin
        pcie_offer_words[i] = 32'h0;
        pcie_offer_ends[i] = 1'b0;
      end
    end
    pcie_in_offered = 1'b1;
  endfunction

  function automatic void abort_transmit_stream();
    transmit_words.delete();
    transmit_word_ends.delete();
    transmit_queued.delete();
    pcie_in_offered = 1'b0;
  endfunction

  function automatic pcie_packet match_receive(input logic [127:0] data);
    pcie_packet candidate;
    bit same;
    while (receive_expected.size() > 0) begin
      candidate = receive_expected[0];
      same = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (i < candidate.length() && data[32*i+:32] != candidate.words[i]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        window_note_delivery(candidate, "PCIe output");
        void'(receive_expected.pop_front());
        return candidate;
      end
      if (!window_allows_loss(candidate, "PCIe output")) begin
        return null;
      end
      void'(receive_expected.pop_front());
    end
    return null;
  endfunction

  function automatic void receive_pcie_beat(input logic [127:0] data);
    int index;
    last_output_time = $realtime;
    if (pcie_current == null) begin
      if (data[31:0] == 32'h0) begin
        fatal($sformatf("PCIe output beat %h does not start with a packet token", data));
        return;
      end
      pcie_current = match_receive(data);
      if (pcie_current == null) begin
        if (receive_expected.size() == 0) begin
          fatal($sformatf("PCIe output packet that was never sent: %h", data));
          return;
        end
        fatal($sformatf("PCIe output %h, expected a packet of %0d DWs starting %h", data,
                        receive_expected[0].length(), receive_expected[0].words[0]));
        return;
      end
      pcie_offset = 0;
    end
    for (int i = 0; i < 4; i++) begin
      index = pcie_offset + i;
      if (index < pcie_current.length()) begin
        if (data[32*i+:32] != pcie_current.words[index]) begin
          fail($sformatf("PCIe output DW %0d of a %0d-DW packet is %h, expected %h", index,
                         pcie_current.length(), data[32*i+:32], pcie_current.words[index]));
        end
        if (capacity_counting) begin
          capacity_receive_dws++;
        end
      end else if (data[32*i+:32] != 32'h0) begin
        fail($sformatf("PCIe output DW %0d after the end of a %0d-DW packet is %h, expected IDL", index,
                       pcie_current.length(), data[32*i+:32]));
      end
    end
    pcie_offset += 4;
    if (pcie_offset >= pcie_current.length()) begin
      if (latency_enable) begin
        for (int s = 0; s < pcie_current.segments(); s++) begin
          latency_slot_ends.push_back(pcie_edge_time);
        end
        latency_pair();
      end
      capacity_stamp(pcie_current, capacity_receive_dws, receive_expected.size(), capacity_receive_first,
                     capacity_receive_last, capacity_receive_held);
      receive_delivered_packets++;
      pcie_current = null;
    end
  endfunction

  // A PCIe reset may lose, from the head of the queue, the packets wholly past the receive buffer
  // and the one that the framer is reading, so a packet with more than PCIE_OUTPUT_LOSS_BEATS beats
  // ahead of it must arrive.
  function automatic void receive_prefix_window();
    int window;
    int beats;
    beats = 0;
    if (pcie_current != null) begin
      packets_lost++;
      beats = pcie_current.pcie_beats() - pcie_offset / 4;
      pcie_current = null;
    end
    window = open_window(WINDOW_PREFIX);
    foreach (receive_expected[i]) begin
      if (beats > PCIE_OUTPUT_LOSS_BEATS) begin
        break;
      end
      if (receive_expected[i].window == 0) begin
        receive_expected[i].window = window;
      end
      beats += receive_expected[i].pcie_beats();
    end
  endfunction

  // Packets held by the PCIe input path when it resets, those that ended in the last INPUT_LOSS_BEATS
  // beats taken
  function automatic void transmit_suffix_window();
    int window;
    window = open_window(WINDOW_SUFFIX);
    for (int i = transmit_expected.size() - 1; i >= 0; i--) begin
      if (transmit_expected[i].accept_beat < transmit_accepted_beats - INPUT_LOSS_BEATS) begin
        break;
      end
      if (transmit_expected[i].window == 0) begin
        transmit_expected[i].window = window;
      end
    end
  endfunction

  function automatic void pcie_controller_cycle();
    bit in_transfer;
    bit out_transfer;
    if (run_stopped) begin
      return;
    end
    in_transfer = pcie_in_offered && pcie_in_ready_seen && !pcie_edge_in_reset;
    out_transfer = pcie_out_valid_seen && pcie_out_ready && !pcie_edge_in_reset;
    if (in_transfer) begin
      accept_transmit_beat();
      if (pcie_up_edges == READY_RISE_EDGE + 1) begin
        pcie_first_moves++;
      end
    end
    if (out_transfer) begin
      receive_pcie_beat(pcie_out_data_seen);
    end
    if (checks_armed && pcie_out_valid_seen && !out_transfer && !pcie_edge_in_reset &&
        (pcie_out_valid !== 1'b1 || pcie_out_data !== pcie_out_data_seen)) begin
      fail("pcie_out valid or data changed before the beat moved");
    end

    // Resets
    if (pcie_reset_request && pcie_rst_n && (!reset_on_busy_output || pcie_out_valid === 1'b1)) begin
      pcie_rst_n = 1'b0;
      pcie_reset_request = 1'b0;
      abort_transmit_stream();
      transmit_suffix_window();
      receive_prefix_window();
      latency_enable = 1'b0;
    end else if (pcie_release_request && !pcie_rst_n) begin
      pcie_rst_n = 1'b1;
      pcie_release_request = 1'b0;
      pcie_first_access = 1'b1;
    end
    if (pcie_abort_pending) begin
      pcie_abort_pending = 1'b0;
      pcie_first_access = 1'b1;
      abort_transmit_stream();
      if (pcie_current != null) begin
        packets_lost++;
      end
      pcie_current = null;
      if (!usb_abort_pending) begin
        core_path_reset();
      end
    end

    // Nothing moves while the port is in reset
    if (!pcie_quiet) begin
      pcie_quiet_reported = 1'b0;
    end
    if (checks_armed && pcie_quiet && !pcie_quiet_reported) begin
      if (pcie_in_ready !== 1'b0 || pcie_out_valid !== 1'b0 || pcie_pm_l1_ack !== 1'b0 ||
          pcie_pm_exit !== 1'b0) begin
        fail($sformatf("PCIe port active in reset: in_ready %b out_valid %b l1_ack %b exit %b",
                       pcie_in_ready, pcie_out_valid, pcie_pm_l1_ack, pcie_pm_exit));
        pcie_quiet_reported = 1'b1;
      end
    end

    // Stream driver
    if (pcie_rst_n) begin
      generate_transmit();
      if (!pcie_in_offered && transmit_words.size() > 0 &&
          (pcie_first_access || random_below(100) >= transmit_gap_percent)) begin
        offer_transmit_beat();
      end
      pcie_first_access = 1'b0;
    end
    pcie_in_valid = pcie_in_offered;
    if (pcie_in_offered) begin
      pcie_in_data = {pcie_offer_words[3], pcie_offer_words[2], pcie_offer_words[1], pcie_offer_words[0]};
    end else begin
      pcie_in_data = {random_word(), random_word(), random_word(), random_word()};
    end
    pcie_pm_l1_req = l1_request && pcie_rst_n;

    // Output sink
    case (pcie_out_ready_mode)
      READY_ALWAYS: pcie_out_ready = pcie_rst_n;
      READY_HELD: pcie_out_ready = 1'b0;
      READY_BURSTS: pcie_out_ready = pcie_rst_n && (random_below(16) == 0 ? !pcie_out_ready : pcie_out_ready);
      default: pcie_out_ready = pcie_rst_n && random_below(100) < 80;
    endcase

    // In the acceptance check every offered beat must move at the next edge
    if (checks_armed && pcie_ready_held && pcie_in_offered && pcie_in_ready !== 1'b1) begin
      fail("pcie_in_ready low while the transmit buffer has room for every packet offered");
      pcie_ready_held = 1'b0;
    end

    // pcie_in_ready rises at the sixth edge after the later of pcie_rst_n and core_rst_n ends
    if (checks_armed && pcie_up_edges >= 1 && pcie_up_edges <= READY_RISE_EDGE &&
        pcie_in_ready !== (pcie_up_edges == READY_RISE_EDGE)) begin
      fail($sformatf("pcie_in_ready %b after edge %0d of the PCIe side out of reset, expected to rise at edge %0d",
                     pcie_in_ready, pcie_up_edges, READY_RISE_EDGE));
    end

    // The acknowledge and the exit request fall within 4 core and 4 PCIe cycles of the request
    if (checks_armed && !l1_request_seen && (pcie_pm_l1_ack === 1'b1 || pcie_pm_exit === 1'b1) &&
        pcie_edge_time - l1_fall_edge > 4.0 * core_period + 4.0 * pcie_period() + 0.01) begin
      fail($sformatf("l1_ack %b exit %b while pcie_pm_l1_req is low", pcie_pm_l1_ack, pcie_pm_exit));
    end

    // Sample for the next edge
    pcie_in_ready_seen = pcie_in_ready;
    pcie_out_valid_seen = pcie_out_valid;
    pcie_out_data_seen = pcie_out_data;
  endfunction

  always @(negedge pcie_clk_tb) begin
    pcie_controller_cycle();
  end

  // ---------------------------------------------------------------------------------------------
  // Far end of the USB4 path with its sender, receiver and path credits

  bit usb_in_offered = 1'b0;
  int usb_offer_flags = 0;
  bit usb_in_segment = 1'b0;
  bit usb_in_ready_seen = 1'b0;
  bit usb_first_access = 1'b0;
  bit usb_out_valid_seen = 1'b0;
  logic [127:0] usb_out_data_seen = '0;
  bit usb_out_last_seen = 1'b0;
  bit usb_credit_out_valid_seen = 1'b0;
  logic [6:0] usb_credit_out_count_seen = '0;
  realtime usb_credit_out_launch_seen = 0.0;

  // Far-end receiver state for one tunneled packet
  bit tunnel_in_segment = 1'b0;
  int tunnel_beat = 0;
  int tunnel_beats = 0;
  int tunnel_length = 0;
  bit tunnel_last = 1'b0;
  bit tunnel_link_state = 1'b0;
  pcie_packet tunnel_packet = null;
  int tunnel_offset = 0;
  int tunnel_packet_beats = 0;

  function automatic void queue_receive_beats(input logic [31:0] words[$], input int flags);
    logic [127:0] data;
    int beats;
    beats = (words.size() + 3) / 4;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 4; i++) begin
        data[32*i+:32] = 4 * b + i < words.size() ? words[4*b+i] : random_word();
      end
      receive_beat_data.push_back(data);
      receive_beat_flags.push_back((b == 0 ? BEAT_START : 0) | (b == beats - 1 ? BEAT_LAST : 0) |
                                   (b == beats - 1 ? flags : (flags & ~BEAT_PACKET_END)));
    end
  endfunction

  // Tunneled packets of one PCIe packet. A corrupted segment drops the whole packet.
  function automatic void queue_receive_packet(input pcie_packet packet, input int flags,
                                               input int corrupt_segment, input logic [31:0] corrupt_mask);
    logic [31:0] words[$];
    int count;
    int length;
    bit deliver;
    count = packet.segments();
    deliver = corrupt_segment < 0 && (flags & (BEAT_NO_CREDIT | BEAT_DISCARDED)) == 0;
    for (int s = 0; s < count; s++) begin
      length = minimum(SEGMENT_DWS, packet.length() - SEGMENT_DWS * s);
      words.delete();
      words.push_back(make_header(receive_hop, s == 0, s == count - 1, packet.kind, length) ^
                      (s == corrupt_segment ? corrupt_mask : 32'h0));
      for (int i = 0; i < length; i++) begin
        words.push_back(packet.words[SEGMENT_DWS*s+i]);
      end
      queue_receive_beats(words, (flags & ~BEAT_PACKET_END) | (deliver && s == count - 1 ? BEAT_PACKET_END : 0));
    end
    if (deliver) begin
      receive_queued.push_back(packet);
    end
  endfunction

  // The first segments of a packet whose end never comes
  function automatic void queue_partial_packet(input pcie_packet packet, input int segments);
    logic [31:0] words[$];
    for (int s = 0; s < segments; s++) begin
      words.delete();
      words.push_back(make_header(receive_hop, s == 0, 1'b0, packet.kind, SEGMENT_DWS));
      for (int i = 0; i < SEGMENT_DWS; i++) begin
        words.push_back(packet.words[SEGMENT_DWS*s+i]);
      end
      queue_receive_beats(words, 0);
    end
  endfunction

  function automatic void queue_link_state(input logic [1:0] state);
    logic [31:0] words[$];
    words.push_back(make_header(receive_hop, 1'b1, 1'b1, 3'd2, 1));
    words.push_back({30'h0, state});
    queue_receive_beats(words, 0);
  endfunction

  function automatic void generate_receive();
    pcie_packet packet;
    int corrupt;
    while (receive_traffic && receive_beat_data.size() < 40 && receive_budget != 0) begin
      packet = new_packet(receive_mix, receive_generated);
      receive_generated++;
      corrupt = -1;
      if (receive_corrupt_percent > 0 && random_below(100) < receive_corrupt_percent) begin
        corrupt = random_below(packet.segments());
        expected_hec_errors++;
        expected_dropped_segments += packet.segments();
      end
      queue_receive_packet(packet, 0, corrupt, corrupt < 0 ? 32'h0 : 32'h1 << random_below(32));
      if (receive_budget > 0) begin
        receive_budget--;
      end
    end
  endfunction

  function automatic void accept_receive_beat();
    pcie_packet packet;
    if ((usb_offer_flags & BEAT_PACKET_END) != 0) begin
      packet = receive_queued.pop_front();
      packet.accept_beat = receive_accepted_beats;
      packet.accept_time = $realtime;
      packet.window = 0;
      receive_expected.push_back(packet);
    end
    if ((usb_offer_flags & BEAT_LAST) != 0) begin
      usb_in_segment = 1'b0;
      usb_in_last_move_time = usb_edge_time;
    end
    receive_accepted_beats++;
    usb_in_offered = 1'b0;
  endfunction

  function automatic void offer_receive_beat();
    int flags;
    flags = receive_beat_flags[0];
    if ((flags & BEAT_START) != 0 && !usb_in_segment) begin
      if ((flags & BEAT_NO_CREDIT) == 0) begin
        if (far_receive_credits <= 0 && (flags & BEAT_BORROW) == 0) begin
          return;
        end
        far_receive_credits--;
        far_receive_spent++;
      end
      usb_in_segment = 1'b1;
    end
    usb_offer_flags = receive_beat_flags.pop_front();
    usb_in_data = receive_beat_data.pop_front();
    usb_in_last = (usb_offer_flags & BEAT_LAST) != 0;
    usb_in_offered = 1'b1;
  endfunction

  function automatic pcie_packet match_transmit(input logic [2:0] kind, input int length, input bit last,
                                                input logic [127:0] data);
    pcie_packet candidate;
    bit same;
    while (transmit_expected.size() > 0) begin
      candidate = transmit_expected[0];
      same = candidate.kind == kind && minimum(SEGMENT_DWS, candidate.length()) == length &&
             (candidate.length() <= SEGMENT_DWS) == last;
      for (int i = 1; i < 4; i++) begin
        if (i - 1 < length && i - 1 < candidate.length() && data[32*i+:32] != candidate.words[i-1]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        window_note_delivery(candidate, "USB4 output");
        void'(transmit_expected.pop_front());
        return candidate;
      end
      if (!window_allows_loss(candidate, "USB4 output")) begin
        return null;
      end
      void'(transmit_expected.pop_front());
    end
    return null;
  endfunction

  // Header of a tunneled packet leaving the adapter
  function automatic void start_tunnel_segment(input logic [127:0] data);
    realtime due;
    logic [31:0] header;
    logic [2:0] kind;
    bit first;
    header = data[31:0];
    kind = header[18:16];
    first = header[20];
    tunnel_last = header[19];
    tunnel_length = int'(header[14:8]);
    if (header_check_code(header[31:8]) != header[7:0]) begin
      fatal($sformatf("tunneled header %h has HEC %h, expected %h", header, header[7:0],
                      header_check_code(header[31:8])));
      return;
    end
    if (header[31:21] != transmit_hop || header[15] != 1'b0 || tunnel_length < 1 || tunnel_length > 64 ||
        kind > 3'd2) begin
      fatal($sformatf("tunneled header %h: HopID %0d (expected %0d), reserved %b, length %0d, kind %0d", header,
                      header[31:21], transmit_hop, header[15], tunnel_length, kind));
      return;
    end
    tunnel_beats = (tunnel_length + 4) / 4;
    tunnel_beat = 0;
    tunnel_in_segment = 1'b1;

    // Every tunneled packet spends a credit that the far end granted
    far_transmit_spent++;
    if (far_transmit_spent > far_transmit_granted) begin
      fail($sformatf("tunneled packet %0d sent with only %0d credits granted", far_transmit_spent,
                     far_transmit_granted));
    end
    due = $realtime + real'(far_return_delay_min + random_below(far_return_delay_span + 1));
    if (due > far_return_last) begin
      far_return_last = due;
    end
    far_return_due.push_back(far_return_last);

    tunnel_link_state = kind == 3'd2;
    if (tunnel_link_state) begin
      if (!first || !tunnel_last || tunnel_length != 1) begin
        fatal($sformatf("link-state header %h is not a single one-DW segment", header));
        return;
      end
      if (tunnel_packet != null) begin
        fatal("link-state packet inside a segmented packet");
        return;
      end
      return;
    end
    if (first) begin
      if (tunnel_packet != null) begin
        fatal($sformatf("first segment %h while a %0d-DW packet is open", header, tunnel_packet.length()));
        return;
      end
      tunnel_packet = match_transmit(kind, tunnel_length, tunnel_last, data);
      if (tunnel_packet == null) begin
        if (transmit_expected.size() == 0) begin
          fatal($sformatf("tunneled packet that was never sent: %h", data));
          return;
        end
        fatal($sformatf("tunneled packet %h, expected a %0d-DW kind %0d packet starting %h", data,
                        transmit_expected[0].length(), transmit_expected[0].kind, transmit_expected[0].words[0]));
        return;
      end
      tunnel_offset = 0;
      tunnel_packet_beats = 0;
      if (far_transmit_granted - far_transmit_spent + 1 < tunnel_packet.segments()) begin
        fail($sformatf("%0d-segment packet started with %0d credits", tunnel_packet.segments(),
                       far_transmit_granted - far_transmit_spent + 1));
      end
    end else if (tunnel_packet == null) begin
      fatal($sformatf("continuation segment %h without a first segment", header));
      return;
    end
    if (kind != tunnel_packet.kind) begin
      fail($sformatf("segment kind %0d, packet kind %0d", kind, tunnel_packet.kind));
    end
    if (tunnel_length != minimum(SEGMENT_DWS, tunnel_packet.length() - tunnel_offset) ||
        tunnel_last != (tunnel_offset + tunnel_length == tunnel_packet.length()) ||
        first != (tunnel_offset == 0)) begin
      fatal($sformatf("segment header %h at DW %0d of a %0d-DW packet", header, tunnel_offset,
                      tunnel_packet.length()));
      return;
    end
  endfunction

  function automatic void receive_usb_beat(input logic [127:0] data, input bit last);
    int index;
    logic [31:0] word;
    last_output_time = $realtime;
    if (!tunnel_in_segment) begin
      start_tunnel_segment(data);
      if (run_stopped) begin
        return;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (tunnel_beat == 0 && i == 0) begin
        continue;
      end
      index = 4 * tunnel_beat + i - 1;
      word = data[32*i+:32];
      if (index >= tunnel_length) begin
        if (word != 32'h0) begin
          fail($sformatf("unused DW %0d of a tunneled packet's last beat is %h", i, word));
        end
      end else if (tunnel_link_state) begin
        if (word != 32'h1 && word != 32'h2) begin
          fail($sformatf("link-state payload %h", word));
        end
        transmit_link_states.push_back(word[1:0]);
        transmit_queue_at_link_state = transmit_expected.size();
        if (tunnel_packet != null) begin
          transmit_queue_at_link_state++;
        end
      end else begin
        if (word != tunnel_packet.words[tunnel_offset+index]) begin
          fail($sformatf("tunneled DW %0d of a %0d-DW packet is %h, expected %h", tunnel_offset + index,
                         tunnel_packet.length(), word, tunnel_packet.words[tunnel_offset+index]));
        end
        if (capacity_counting) begin
          capacity_transmit_dws++;
        end
      end
    end
    if (last != (tunnel_beat == tunnel_beats - 1)) begin
      fail($sformatf("usb_out_last %b on beat %0d of %0d", last, tunnel_beat, tunnel_beats));
    end
    tunnel_beat++;
    if (!tunnel_link_state) begin
      tunnel_packet_beats++;
    end
    if (tunnel_beat == tunnel_beats) begin
      tunnel_in_segment = 1'b0;
      if (!tunnel_link_state) begin
        tunnel_offset += tunnel_length;
        if (tunnel_last) begin
          capacity_stamp(tunnel_packet, capacity_transmit_dws, transmit_expected.size(), capacity_transmit_first,
                         capacity_transmit_last, capacity_transmit_held);
          transmit_delivered_packets++;
          tunnel_packet = null;
        end
      end
    end
  endfunction

  function automatic void receive_grant(input int count, input realtime launch);
    if (count < 1 || count > SLOTS) begin
      fail($sformatf("usb_credit_out_count %0d", count));
    end
    far_receive_credits += count;
    far_receive_granted += count;
    if (far_receive_credits > SLOTS) begin
      fail($sformatf("far end holds %0d credits, more than the %0d receive slots", far_receive_credits, SLOTS));
    end
    if (far_receive_granted > SLOTS + far_receive_spent) begin
      fail($sformatf("%0d credits granted for %0d tunneled packets received", far_receive_granted,
                     far_receive_spent));
    end
    if (latency_enable) begin
      for (int i = 0; i < count; i++) begin
        latency_grants.push_back(launch);
      end
      latency_pair();
    end
    if (!burst_checked) begin
      check_power_on_burst(count, launch);
    end
  endfunction

  // After power-on the 64 credits leave as grants in consecutive usb_clk cycles, one credit per
  // core cycle
  function automatic void check_power_on_burst(input int count, input realtime launch);
    int low;
    int high;
    if (burst_grants > 0 && launch - burst_last_launch > usb_period() + 0.01) begin
      fail($sformatf("power-on grants not in consecutive cycles, %0d of 64 credits granted", burst_credits));
    end
    low = int'($floor(usb_period() / core_period));
    high = int'($ceil(usb_period() / core_period));
    if (burst_grants > 0 && burst_credits + count < SLOTS && (count < low || count > high)) begin
      fail($sformatf("power-on grant of %0d credits, expected %0d or %0d", count, low, high));
    end
    burst_grants++;
    burst_credits += count;
    burst_last_launch = launch;
    burst_checked = burst_credits >= SLOTS;
  endfunction

  // A far-end path reset restarts the credit exchange and drops what was being sent and received
  function automatic void far_end_reset();
    receive_beat_data.delete();
    receive_beat_flags.delete();
    receive_queued.delete();
    usb_in_offered = 1'b0;
    usb_in_segment = 1'b0;
    far_receive_credits = 0;
    far_receive_granted = 0;
    far_receive_spent = 0;
    far_transmit_granted = 0;
    far_transmit_spent = 0;
    far_return_due.delete();
    far_initial_grant = 1'b1;
    far_initial_wait = 24;
    if (tunnel_packet != null) begin
      packets_lost++;
    end
    tunnel_packet = null;
    tunnel_in_segment = 1'b0;
    latency_enable = 1'b0;
  endfunction

  // A USB4 reset may lose, from the head of the queue, the packets wholly past the transmit buffer
  // and the one that the encapsulator is reading, so a packet with more than USB_OUTPUT_LOSS_BEATS
  // beats ahead of it must arrive.
  function automatic void transmit_prefix_window();
    int window;
    int beats;
    beats = 0;
    if (tunnel_packet != null) begin
      beats = tunnel_packet.tunnel_beats() - tunnel_packet_beats;
    end
    window = open_window(WINDOW_PREFIX);
    foreach (transmit_expected[i]) begin
      if (beats > USB_OUTPUT_LOSS_BEATS) begin
        break;
      end
      if (transmit_expected[i].window == 0) begin
        transmit_expected[i].window = window;
      end
      beats += transmit_expected[i].tunnel_beats();
    end
  endfunction

  // Packets held by the USB4 input path when it resets, the last ones accepted. The receive side
  // always has a slot for a credited segment, so beats older than the FIFO's drain time are stored.
  function automatic void receive_suffix_window();
    int window;
    realtime oldest;
    window = open_window(WINDOW_SUFFIX);
    oldest = $realtime - real'(INPUT_LOSS_BEATS) * (rate_sel_usb ? usb_slow_period : usb_fast_period) - 100.0;
    for (int i = receive_expected.size() - 1; i >= 0; i--) begin
      if (receive_expected[i].accept_beat < receive_accepted_beats - INPUT_LOSS_BEATS ||
          receive_expected[i].accept_time < oldest) begin
        break;
      end
      if (receive_expected[i].window == 0) begin
        receive_expected[i].window = window;
      end
    end
  endfunction

  function automatic void grant_transmit_credits();
    int due;
    int count;
    count = 0;
    if (far_initial_grant) begin
      if (usb_rst_n && core_rst_n && $realtime >= far_hold_until) begin
        if (far_initial_wait > 0) begin
          far_initial_wait--;
        end else begin
          far_initial_grant = 1'b0;
          count = SLOTS;
        end
      end
    end else if (far_return_allowance != 0 && random_below(3) != 0) begin
      due = 0;
      while (due < far_return_due.size() && far_return_due[due] <= $realtime && due < SLOTS) begin
        due++;
      end
      if (far_return_allowance > 0 && due > far_return_allowance) begin
        due = far_return_allowance;
      end
      for (int i = 0; i < due; i++) begin
        void'(far_return_due.pop_front());
      end
      if (far_return_allowance > 0) begin
        far_return_allowance -= due;
      end
      count = due;
    end
    far_transmit_granted += count;
    usb_credit_in_valid = count > 0;
    usb_credit_in_count = count > 0 ? 7'(count) : 7'(random_word());
  endfunction

  function automatic void usb_far_end_cycle();
    bit in_transfer;
    bit out_transfer;
    bit grant;
    if (run_stopped) begin
      return;
    end
    in_transfer = usb_in_offered && usb_in_ready_seen && !usb_edge_in_reset;
    out_transfer = usb_out_valid_seen && usb_out_ready && !usb_edge_in_reset;
    grant = usb_credit_out_valid_seen && !usb_edge_in_reset;
    if (in_transfer) begin
      accept_receive_beat();
      if (usb_up_edges == READY_RISE_EDGE + 1) begin
        usb_first_moves++;
      end
    end
    if (out_transfer) begin
      receive_usb_beat(usb_out_data_seen, usb_out_last_seen);
    end
    if (checks_armed && usb_out_valid_seen && !out_transfer && !usb_edge_in_reset &&
        (usb_out_valid !== 1'b1 || usb_out_data !== usb_out_data_seen || usb_out_last !== usb_out_last_seen)) begin
      fail("usb_out valid, data or last changed before the beat moved");
    end
    if (grant) begin
      receive_grant(int'(usb_credit_out_count_seen), usb_credit_out_launch_seen);
    end

    // The far end resets its path with the adapter's USB4 side
    if (usb_reset_request && usb_rst_n &&
        (!reset_on_busy_output || (usb_out_valid === 1'b1 && usb_out_last === 1'b1))) begin
      usb_rst_n = 1'b0;
      usb_reset_request = 1'b0;
      // Credits that the far end holds stand for free slots, which stay free through the reset
      usb_grant_due = far_receive_credits > 0;
      transmit_prefix_window();
      receive_suffix_window();
      far_end_reset();
    end else if (usb_release_request && !usb_rst_n) begin
      usb_rst_n = 1'b1;
      usb_release_request = 1'b0;
      usb_first_access = 1'b1;
    end
    if (usb_abort_pending) begin
      usb_abort_pending = 1'b0;
      far_end_reset();
      if (!pcie_abort_pending) begin
        core_path_reset();
      end
    end

    if (!usb_quiet) begin
      usb_quiet_reported = 1'b0;
    end
    if (checks_armed && usb_quiet && !usb_quiet_reported) begin
      // The reset table holds usb_out_last low in a USB4 reset, not in a core reset alone
      if (usb_in_ready !== 1'b0 || usb_out_valid !== 1'b0 || (usb_quiet_last && usb_out_last !== 1'b0) ||
          usb_credit_out_valid !== 1'b0) begin
        fail($sformatf("USB4 port active in reset: in_ready %b out_valid %b out_last %b credit_out_valid %b",
                       usb_in_ready, usb_out_valid, usb_out_last, usb_credit_out_valid));
        usb_quiet_reported = 1'b1;
      end
    end
    if (checks_armed && usb_credit_out_valid === 1'b0 && usb_credit_out_count !== 7'd0) begin
      fail($sformatf("usb_credit_out_count %0d while valid is low", usb_credit_out_count));
    end

    // The core takes beats faster than usb_clk brings them, so ready stays high outside resets
    if (checks_armed && check_usb_in_ready && usb_up_edges >= 8 && usb_in_ready !== 1'b1) begin
      fail("usb_in_ready low outside a reset");
    end

    // usb_in_ready rises at the sixth edge after the later of usb_rst_n and core_rst_n ends, and the
    // first grant comes at the fifth when a receive slot is free
    if (checks_armed && usb_up_edges >= 1 && usb_up_edges <= READY_RISE_EDGE &&
        usb_in_ready !== (usb_up_edges == READY_RISE_EDGE)) begin
      fail($sformatf("usb_in_ready %b after edge %0d of the USB4 side out of reset, expected to rise at edge %0d",
                     usb_in_ready, usb_up_edges, READY_RISE_EDGE));
    end
    if (usb_up_edges == 0) begin
      usb_grant_seen = 1'b0;
    end else if (checks_armed && usb_up_edges <= grant_edge_last) begin
      if (usb_credit_out_valid === 1'b1 && usb_up_edges < grant_edge_first) begin
        fail($sformatf("grant after edge %0d of the USB4 side out of reset, before edge %0d", usb_up_edges,
                       grant_edge_first));
      end
      usb_grant_seen = usb_grant_seen || usb_credit_out_valid === 1'b1;
      if (usb_up_edges == grant_edge_last && usb_grant_due && !usb_grant_seen) begin
        fail($sformatf("no grant by edge %0d of the USB4 side out of reset", grant_edge_last));
      end
    end

    // Credits for the adapter's transmit side
    if (usb_rst_n) begin
      grant_transmit_credits();
    end else begin
      usb_credit_in_valid = 1'b0;
    end

    // Sender
    if (usb_rst_n && $realtime >= far_hold_until) begin
      generate_receive();
      if (!usb_in_offered && receive_beat_data.size() > 0 &&
          (usb_in_segment || usb_first_access || random_below(100) >= receive_gap_percent)) begin
        offer_receive_beat();
      end
      usb_first_access = 1'b0;
    end
    usb_in_valid = usb_in_offered;
    if (!usb_in_offered) begin
      usb_in_data = {random_word(), random_word(), random_word(), random_word()};
      usb_in_last = random_word() % 2 == 0;
    end

    // Receiver
    case (usb_out_ready_mode)
      READY_ALWAYS: usb_out_ready = usb_rst_n;
      READY_HELD: usb_out_ready = 1'b0;
      READY_BURSTS: usb_out_ready = usb_rst_n && (random_below(16) == 0 ? !usb_out_ready : usb_out_ready);
      default: usb_out_ready = usb_rst_n && random_below(100) < usb_out_ready_percent;
    endcase

    usb_in_ready_seen = usb_in_ready;
    usb_out_valid_seen = usb_out_valid;
    usb_out_data_seen = usb_out_data;
    usb_out_last_seen = usb_out_last;
    usb_credit_out_valid_seen = usb_credit_out_valid;
    usb_credit_out_count_seen = usb_credit_out_count;
    usb_credit_out_launch_seen = usb_edge_time;
  endfunction

  always @(negedge usb_clk_tb) begin
    usb_far_end_cycle();
  end

  // ---------------------------------------------------------------------------------------------
  // Register ring with its driver, register model and two-cycle expectation pipeline

  logic [63:0] ring_send[$];
  int ring_background_percent = 0;
  logic [63:0] ring_pipe_flit[2];
  int ring_pipe_kind[2];
  bit ring_pipe_optional[2];
  int ring_lost_edges = 0;
  bit ring_release_reads = 1'b0;
  logic [31:0] ring_control_model = CONTROL_RESET;
  logic [31:0] ring_hop_model = HOP_ID_RESET;
  logic [31:0] ring_response_value[int];
  int ring_flits_lost = 0;
  int ring_tag = 1;

  initial begin
    ring_pipe_kind[0] = RING_IDLE;
    ring_pipe_kind[1] = RING_IDLE;
    ring_pipe_flit[0] = '0;
    ring_pipe_flit[1] = '0;
    ring_pipe_optional[0] = 1'b0;
    ring_pipe_optional[1] = 1'b0;
  end

  // What the node answers to a flit, from the register map
  function automatic int ring_expectation(input logic [63:0] flit, output logic [63:0] expected);
    logic [31:0] value;
    logic [7:0] address;
    bit write;
    expected = flit;
    if (flit[63] || flit[61:56] != NODE_ID) begin
      return RING_FORWARD;
    end
    address = flit[55:48];
    write = flit[62];
    case (address)
      ADDRESS_ID: value = ID_VALUE;
      ADDRESS_CONTROL: begin
        if (write) begin
          ring_control_model = flit[31:0] & 32'h0000_0001;
        end
        value = ring_control_model;
      end
      ADDRESS_HOP_ID: begin
        if (write) begin
          ring_hop_model = flit[31:0] & 32'h07FF_07FF;
        end
        value = ring_hop_model;
      end
      ADDRESS_LINK_STATUS, ADDRESS_TX_PACKETS, ADDRESS_RX_PACKETS, ADDRESS_FRAMING_ERRORS, ADDRESS_HEC_ERRORS,
      ADDRESS_PROTOCOL_ERRORS, ADDRESS_RX_DROPS: begin
        expected = {1'b1, flit[62:32], 32'h0};
        return RING_STATUS;
      end
      default: value = 32'h0;
    endcase
    expected = {1'b1, flit[62:32], value};
    return RING_RESPONSE;
  endfunction

  function automatic void check_ring_output();
    logic [63:0] expected;
    int kind;
    bit seen;
    expected = ring_pipe_flit[1];
    kind = ring_pipe_kind[1];
    seen = ring_out_valid === 1'b1;
    if (ring_pipe_optional[1] && kind != RING_IDLE && !seen && ring_out_data === 64'h0) begin
      ring_flits_lost++;
      return;
    end
    if (kind == RING_IDLE) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 64'h0) begin
        fail($sformatf("ring output %b/%h where no flit was due", ring_out_valid, ring_out_data));
      end
      return;
    end
    if (!seen) begin
      fail($sformatf("ring flit %h not on the output two cycles after it entered", expected));
      return;
    end
    if (kind == RING_STATUS) begin
      if (ring_out_data[63:32] !== expected[63:32]) begin
        fail($sformatf("ring status response %h, expected %h", ring_out_data, expected));
        return;
      end
      if ((expected[55:48] == ADDRESS_LINK_STATUS && ring_out_data[31:2] != 30'h0) ||
          (expected[55:48] != ADDRESS_LINK_STATUS && ring_out_data[31:16] != 16'h0)) begin
        fail($sformatf("unused status bits set in %h", ring_out_data));
      end
      ring_response_value[int'(expected[47:32])] = ring_out_data[31:0];
      return;
    end
    if (ring_out_data !== expected) begin
      fail($sformatf("ring output %h, expected %h", ring_out_data, expected));
      return;
    end
    if (kind == RING_RESPONSE) begin
      ring_response_value[int'(expected[47:32])] = ring_out_data[31:0];
    end
  endfunction

  function automatic logic [63:0] foreign_flit();
    logic [63:0] flit;
    flit = {random_word(), random_word()};
    if (flit[63] == 1'b0 && flit[61:56] == NODE_ID) begin
      flit[61:56] = 6'd2 + 6'(random_below(60));
    end
    return flit;
  endfunction

  function automatic void ring_cycle();
    logic [63:0] flit;
    logic [63:0] expected;
    int kind;
    bit valid;
    if (checks_armed) begin
      check_ring_output();
    end
    ring_pipe_flit[1] = ring_pipe_flit[0];
    ring_pipe_kind[1] = ring_pipe_kind[0];
    ring_pipe_optional[1] = ring_pipe_optional[0];

    // Resets
    if (ring_reset_request && ring_rst_n) begin
      ring_rst_n = 1'b0;
      ring_reset_request = 1'b0;
      ring_pipe_optional[1] = 1'b1;
      ring_control_model = CONTROL_RESET;
      ring_hop_model = HOP_ID_RESET;
    end else if (ring_release_request && !ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_release_request = 1'b0;
      ring_lost_edges = RING_FIRST_EDGE - 1;
    end
    if (!ring_quiet) begin
      ring_quiet_reported = 1'b0;
    end
    if (checks_armed && ring_quiet && !ring_quiet_reported &&
        (ring_out_valid !== 1'b0 || ring_out_data !== 64'h0)) begin
      fail($sformatf("ring output %b/%h in reset", ring_out_valid, ring_out_data));
      ring_quiet_reported = 1'b1;
    end

    // Driver
    valid = 1'b0;
    flit = {random_word(), random_word()};
    if (ring_rst_n) begin
      if (ring_release_reads && ring_crossing_up_edges >= 1 && ring_crossing_up_edges <= 2) begin
        // LINK_STATUS at the second and the third edge after a core reset ends
        flit = {1'b0, 1'b0, NODE_ID, ADDRESS_LINK_STATUS, 16'h7004 + 16'(ring_crossing_up_edges), 32'h0};
        valid = 1'b1;
        ring_release_reads = ring_crossing_up_edges == 1;
      end else if (ring_send.size() > 0) begin
        flit = ring_send.pop_front();
        valid = 1'b1;
      end else if (ring_background_percent > 0 && random_below(100) < ring_background_percent) begin
        flit = foreign_flit();
        valid = 1'b1;
      end
    end
    ring_in_valid = valid;
    ring_in_data = flit;
    // The node drops the flits of the first two edges after its reset ends
    if (valid && ring_lost_edges == 0) begin
      kind = ring_expectation(flit, expected);
    end else begin
      kind = RING_IDLE;
      expected = '0;
    end
    ring_pipe_flit[0] = expected;
    ring_pipe_kind[0] = kind;
    ring_pipe_optional[0] = 1'b0;
    if (ring_lost_edges > 0) begin
      ring_lost_edges--;
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle();
  end

  // ---------------------------------------------------------------------------------------------
  // Sequence helpers

  function automatic real usb_period();
    return rate_sel_usb ? usb_slow_period : usb_fast_period;
  endfunction

  function automatic real pcie_period();
    return rate_sel_pcie ? pcie_slow_period : pcie_fast_period;
  endfunction

  // Blocking helpers run in one server process. A sequence only posts a request and waits, which
  // keeps each helper's body out of the many places that call it.
  localparam int HELP_ACCESS = 0;
  localparam int HELP_DRAIN = 1;
  localparam int HELP_CREDITS = 2;
  localparam int HELP_LINK_STATE = 3;
  localparam int HELP_PM_WAIT = 4;
  localparam int HELP_PM_HOLD = 5;

  bit help_pending = 1'b0;
  int help_kind = HELP_ACCESS;
  string help_what = "";
  bit help_write = 1'b0;
  logic [7:0] help_address = '0;
  logic [31:0] help_data = '0;
  logic [31:0] help_low = '0;
  logic [31:0] help_high = '0;
  int help_tries = 1;
  bit help_ack = 1'b0;
  bit help_exit = 1'b0;
  logic [1:0] help_state = '0;
  real help_time = 0.0;
  logic [31:0] help_result = '0;

  task automatic help(input int kind, input string what);
    help_kind = kind;
    help_what = what;
    help_pending = 1'b1;
    wait (!help_pending);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    help_write = 1'b1;
    help_address = address;
    help_data = data;
    help_tries = 1;
    help_low = 32'h0;
    help_high = 32'hFFFF_FFFF;
    help(HELP_ACCESS, "register write");
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    help_write = 1'b0;
    help_address = address;
    help_data = 32'h0;
    help_tries = 1;
    help_low = 32'h0;
    help_high = 32'hFFFF_FFFF;
    help(HELP_ACCESS, "register read");
    value = help_result;
  endtask

  // Status words are snapshots a few microseconds old at most, so a read is repeated until it settles
  task automatic expect_register_range(input logic [7:0] address, input logic [31:0] low, input logic [31:0] high,
                                       input string what);
    help_write = 1'b0;
    help_address = address;
    help_data = 32'h0;
    help_tries = 2;
    help_low = low;
    help_high = high;
    help(HELP_ACCESS, what);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    expect_register_range(address, expected, expected, what);
  endtask

  task automatic drain(input string phase);
    help(HELP_DRAIN, phase);
  endtask

  task automatic wait_credits_home(input string phase);
    help(HELP_CREDITS, phase);
  endtask

  task automatic wait_link_state(input logic [1:0] state, input string what);
    help_state = state;
    help(HELP_LINK_STATE, what);
  endtask

  task automatic wait_pm(input bit ack, input bit exit, input string what);
    help_ack = ack;
    help_exit = exit;
    help(HELP_PM_WAIT, what);
  endtask

  task automatic hold_pm(input bit ack, input bit exit, input real time_ns, input string what);
    help_ack = ack;
    help_exit = exit;
    help_time = time_ns;
    help(HELP_PM_HOLD, what);
  endtask

  task automatic serve_access();
    int tag;
    bit answered;
    realtime start;
    start = $realtime;
    for (int attempt = 0; attempt < help_tries || (help_tries > 1 && $realtime - start < 5500.0); attempt++) begin
      tag = ring_tag;
      ring_tag = ring_tag % 65535 + 1;
      ring_response_value.delete(tag);
      ring_send.push_back({1'b0, help_write, NODE_ID, help_address, 16'(tag), help_data});
      answered = 1'b0;
      for (int i = 0; i < 400 && !answered; i++) begin
        @(posedge ring_clk);
        answered = ring_response_value.exists(tag);
      end
      if (!answered) begin
        fail($sformatf("%s: no ring response from register %h", help_what, help_address));
        return;
      end
      help_result = ring_response_value[tag];
      ring_response_value.delete(tag);
      if (help_result >= help_low && help_result <= help_high) begin
        return;
      end
      #400;
    end
    if (help_low == help_high) begin
      fail($sformatf("%s reads %0d, expected %0d", help_what, help_result, help_low));
    end else begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", help_what, help_result, help_low, help_high));
    end
  endtask

  // The simulator (Verilator 5.046) loses a comparison of a class handle with null from a longer
  // logical expression, so the open packets are tested in statements of their own.
  function automatic bit traffic_done();
    if (tunnel_packet != null) begin
      return 1'b0;
    end
    if (pcie_current != null) begin
      return 1'b0;
    end
    return transmit_words.size() == 0 && !pcie_in_offered && receive_beat_data.size() == 0 && !usb_in_offered &&
           transmit_expected.size() == 0 && !tunnel_in_segment && receive_expected.size() == 0;
  endfunction

  function automatic bit credits_home();
    return far_receive_credits == SLOTS && far_return_due.size() == 0 && !far_initial_grant &&
           far_transmit_granted - far_transmit_spent == SLOTS;
  endfunction

  // After a reset only packets inside a loss window may be missing
  function automatic void settle_windows();
    pcie_packet packet;
    if (tunnel_packet == null) begin
      while (transmit_expected.size() > 0) begin
        packet = transmit_expected[transmit_expected.size()-1];
        if (packet.window == 0 || !window_allows_loss(packet, "USB4 output")) begin
          break;
        end
        void'(transmit_expected.pop_back());
      end
    end
    if (pcie_current == null) begin
      while (receive_expected.size() > 0) begin
        packet = receive_expected[receive_expected.size()-1];
        if (packet.window == 0 || !window_allows_loss(packet, "PCIe output")) begin
          break;
        end
        void'(receive_expected.pop_back());
      end
    end
  endfunction

  task automatic serve_drain();
    realtime start;
    transmit_traffic = 1'b0;
    receive_traffic = 1'b0;
    start = $realtime;
    while (!(traffic_done() && credits_home())) begin
      if ($realtime - start > 60000.0) begin
        fatal({$sformatf("%s: not drained: %0d words and %0d beats to send, %0d transmit and %0d receive ", help_what,
                          transmit_words.size(), receive_beat_data.size(), transmit_expected.size(),
                          receive_expected.size()),
               $sformatf("packets due, far end holds %0d receive credits, %0d transmit credits out, %0d returns due",
                         far_receive_credits, far_transmit_granted - far_transmit_spent, far_return_due.size())});
      end
      if ($realtime - last_output_time > 3000.0 && transmit_words.size() == 0 && receive_beat_data.size() == 0) begin
        settle_windows();
      end
      #50;
    end
  endtask

  task automatic serve_credits();
    realtime start;
    start = $realtime;
    while (!credits_home()) begin
      if ($realtime - start > 20000.0) begin
        fatal($sformatf("%s: far end holds %0d receive credits and %0d transmit credits are out", help_what,
                        far_receive_credits, far_transmit_granted - far_transmit_spent));
      end
      #50;
    end
  endtask

  task automatic serve_link_state();
    realtime start;
    start = $realtime;
    while (transmit_link_states.size() == 0) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: no link-state packet %0d from the adapter", help_what, help_state));
        return;
      end
      #20;
    end
    if (transmit_link_states[0] != help_state) begin
      fail($sformatf("%s: link-state packet %0d, expected %0d", help_what, transmit_link_states[0], help_state));
    end
    void'(transmit_link_states.pop_front());
  endtask

  task automatic serve_pm_wait();
    realtime start;
    start = $realtime;
    while (pcie_pm_l1_ack !== help_ack || pcie_pm_exit !== help_exit) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: l1_ack %b exit %b, expected %b %b", help_what, pcie_pm_l1_ack, pcie_pm_exit, help_ack,
                       help_exit));
        return;
      end
      #10;
    end
  endtask

  task automatic serve_pm_hold();
    realtime start;
    start = $realtime;
    while ($realtime - start < help_time) begin
      if (pcie_pm_l1_ack !== help_ack || pcie_pm_exit !== help_exit) begin
        fail($sformatf("%s: l1_ack %b exit %b, expected %b %b", help_what, pcie_pm_l1_ack, pcie_pm_exit, help_ack,
                       help_exit));
        return;
      end
      #10;
    end
  endtask

  initial begin
    forever begin
      wait (help_pending);
      case (help_kind)
        HELP_ACCESS: serve_access();
        HELP_DRAIN: serve_drain();
        HELP_CREDITS: serve_credits();
        HELP_LINK_STATE: serve_link_state();
        HELP_PM_WAIT: serve_pm_wait();
        default: serve_pm_hold();
      endcase
      help_pending = 1'b0;
    end
  end

  task automatic expect_no_link_state(input string what);
    if (transmit_link_states.size() != 0) begin
      fail($sformatf("%s: unexpected link-state packet %0d from the adapter", what, transmit_link_states[0]));
      transmit_link_states.delete();
    end
  endtask

  task automatic start_latency_epoch(input string phase);
    wait_credits_home(phase);
    latency_slot_ends.delete();
    latency_grants.delete();
    latency_worst = -1000.0;
    latency_samples = 0;
    latency_limit = 6.0 * core_period + 4.0 * usb_period();
    latency_enable = 1'b1;
  endtask

  task automatic stop_latency_epoch(input string phase, input string figure);
    latency_enable = 1'b0;
    if (latency_slot_ends.size() != 0 || latency_grants.size() != 0) begin
      fail($sformatf("%s: %0d freed slots without a grant, %0d grants without a freed slot", phase,
                     latency_slot_ends.size(), latency_grants.size()));
    end
    if (latency_samples < 50) begin
      fail($sformatf("%s: only %0d credit grants measured", phase, latency_samples));
    end
    $display("%s: %0d credits, latest %0.3f ns after the packet's final beat moved, limit %0.3f ns", phase,
             latency_samples, latency_worst, latency_limit);
    if (figure != "") begin
      $display("FIGURE %s %0.3f", figure, latency_worst);
    end
  endtask

  task automatic switch_rates(input bit reduced);
    if (!traffic_done()) begin
      fail("rate selects changed with traffic in flight");
    end
    check_usb_in_ready = 1'b0;
    rate_sel_pcie = reduced;
    rate_sel_usb = reduced;
    #110;
    check_usb_in_ready = 1'b1;
  endtask

  task automatic traffic_for(input real time_ns);
    transmit_traffic = 1'b1;
    receive_traffic = 1'b1;
    #(time_ns);
  endtask

  task automatic default_patterns();
    transmit_mix = MIX_RANDOM;
    receive_mix = MIX_RANDOM;
    receive_budget = -1;
    transmit_gap_percent = 10;
    receive_gap_percent = 10;
    transmit_idle_percent = 30;
    pcie_out_ready_mode = READY_RANDOM;
    usb_out_ready_mode = READY_RANDOM;
    far_return_delay_min = 20;
    far_return_delay_span = 150;
    far_return_allowance = -1;
    receive_corrupt_percent = 0;
  endtask

  // Each reset alone, with an access on the first clock edge after it ends. A beat offered during
  // the reset moves at the seventh edge, the first at which the port's ready is high.
  task automatic reset_pulse(input string which, input real hold_ns);
    logic [31:0] value;
    bit transmit_was_on;
    bit receive_was_on;
    int pcie_moves;
    int usb_moves;
    transmit_was_on = transmit_traffic;
    receive_was_on = receive_traffic;
    pcie_moves = pcie_first_moves;
    usb_moves = usb_first_moves;
    case (which)
      "pcie": begin
        pcie_reset_request = 1'b1;
        while (pcie_rst_n) #1;
        #(hold_ns);
        transmit_traffic = 1'b1;
        pcie_release_request = 1'b1;
        while (!pcie_rst_n) #1;
        transmit_traffic = transmit_was_on;
        repeat (READY_RISE_EDGE + 2) @(posedge pcie_clk_tb);
        pcie_moves++;
      end
      "usb": begin
        receive_traffic = 1'b0;
        usb_reset_request = 1'b1;
        while (usb_rst_n) #1;
        #(hold_ns);
        // The far end sends one packet ahead of its first grant. The adapter has granted its free
        // slots by the time the beat gets past the port, so the packet must arrive.
        queue_receive_packet(new_tlp(5), BEAT_BORROW, -1, 32'h0);
        usb_release_request = 1'b1;
        while (!usb_rst_n) #1;
        #(2.0 * usb_period());
        receive_traffic = receive_was_on;
        repeat (READY_RISE_EDGE) @(posedge usb_clk_tb);
        usb_moves++;
      end
      "core": begin
        receive_traffic = 1'b0;
        transmit_traffic = 1'b1;
        core_reset_request = 1'b1;
        while (core_rst_n) #0.1;
        #(2.0 * usb_period() + 1.0);
        if (far_hold_after_core > 0.0) begin
          far_hold_until = 1.0e9;
        end else begin
          queue_receive_packet(new_tlp(5), BEAT_BORROW, -1, 32'h0);
          usb_first_access = 1'b1;
          usb_moves++;
        end
        ring_read(ADDRESS_ID, value);
        if (value !== ID_VALUE) begin
          fail("the ring node does not answer during a core reset");
        end
        ring_release_reads = 1'b1;
        #(hold_ns);
        core_release_request = 1'b1;
        while (!core_rst_n) #0.1;
        if (far_hold_after_core > 0.0) begin
          far_hold_until = core_release_time + far_hold_after_core;
          far_initial_wait = 0;
        end
        #(2.0 * usb_period());
        transmit_traffic = transmit_was_on;
        receive_traffic = receive_was_on;
        repeat (READY_RISE_EDGE) @(posedge usb_clk_tb);
        pcie_moves++;

        // The status registers keep the last snapshot up to the second ring_clk edge after the
        // release and take the cleared one at the third
        while (ring_crossing_up_edges < RING_FIRST_EDGE + 3) @(posedge ring_clk);
        if (!ring_response_value.exists(16'h7005) || ring_response_value[16'h7005] !== link_status_held) begin
          fail($sformatf("LINK_STATUS at the second ring_clk edge after a core reset is not the %h held",
                         link_status_held));
        end
        if (!ring_response_value.exists(16'h7006) || ring_response_value[16'h7006] !== 32'h0) begin
          fail("LINK_STATUS at the third ring_clk edge after a core reset is not 0");
        end
        ring_response_value.delete(16'h7005);
        ring_response_value.delete(16'h7006);
      end
      default: begin
        ring_reset_request = 1'b1;
        while (ring_rst_n) #1;
        #(hold_ns);
        ring_send.push_back({1'b0, 1'b0, NODE_ID, ADDRESS_ID, 16'h7002, 32'h0});
        ring_send.push_back(foreign_flit());
        ring_send.push_back({1'b0, 1'b0, NODE_ID, ADDRESS_LINK_STATUS, 16'h7003, 32'h0});
        ring_send.push_back({1'b0, 1'b0, NODE_ID, ADDRESS_HOP_ID, 16'h7004, 32'h0});
        ring_release_request = 1'b1;
        while (!ring_rst_n) #1;
        repeat (RING_FIRST_EDGE + 4) @(posedge ring_clk);

        // The first flit that the node takes reads the snapshot that the core kept
        if (!ring_response_value.exists(16'h7003) || ring_response_value[16'h7003] !== link_status_held) begin
          fail($sformatf("LINK_STATUS at the third ring_clk edge after a ring reset is not the %h held",
                         link_status_held));
        end
        ring_response_value.delete(16'h7003);
        ring_response_value.delete(16'h7004);
      end
    endcase
    if (pcie_first_moves != pcie_moves || usb_first_moves != usb_moves) begin
      fail($sformatf("%s reset: beats at the first edge with ready high, %0d and %0d, expected %0d and %0d",
                     which, pcie_first_moves, usb_first_moves, pcie_moves, usb_moves));
    end
  endtask

  // Core and ring resets asserted together and released apart. The ring registers return to
  // their reset values, and the far end holds its grants and its packets until the reload bound
  // after the later release has passed, so that everything it checks then uses the reset values.
  task automatic core_and_ring_reset(input bit ring_last, input real apart_ns);
    receive_traffic = 1'b0;
    transmit_traffic = 1'b1;
    ring_reset_request = 1'b1;
    core_reset_request = 1'b1;
    while (core_rst_n || ring_rst_n) #0.1;
    #(2.0 * usb_period() + 1.0);
    far_hold_until = 1.0e9;
    transmit_traffic = 1'b0;
    transmit_hop = 11'd1;
    receive_hop = 11'd1;
    #100;
    if (ring_last) begin
      core_release_request = 1'b1;
      while (!core_rst_n) #0.1;
      #(apart_ns);
      ring_release_request = 1'b1;
      while (!ring_rst_n) #0.1;
    end else begin
      ring_release_request = 1'b1;
      while (!ring_rst_n) #0.1;
      #(apart_ns);
      core_release_request = 1'b1;
      while (!core_rst_n) #0.1;
    end
    far_hold_until = $realtime + real'(CONFIG_RELOAD_RING_CYCLES) * ring_period;
    far_initial_wait = 0;
    while ($realtime < far_hold_until) #1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic check_header_code();
    for (int i = 0; i < HEC_VECTORS_COUNT; i++) begin
      if (header_check_code(HEC_VECTORS[i][31:8]) != HEC_VECTORS[i][7:0]) begin
        fatal($sformatf("bench header check code differs from the model for %h", HEC_VECTORS[i]));
      end
    end
  endtask

  task automatic check_clean_counters(input string phase);
    expect_register(ADDRESS_TX_PACKETS, 32'(transmit_accepted_packets) & 32'hFFFF, {phase, " TX_PACKETS"});
    expect_register(ADDRESS_RX_PACKETS, 32'(receive_delivered_packets) & 32'hFFFF, {phase, " RX_PACKETS"});
    expect_register(ADDRESS_FRAMING_ERRORS, 0, {phase, " FRAMING_ERRORS"});
    expect_register(ADDRESS_HEC_ERRORS, 0, {phase, " HEC_ERRORS"});
    expect_register(ADDRESS_PROTOCOL_ERRORS, 0, {phase, " PROTOCOL_ERRORS"});
    expect_register(ADDRESS_RX_DROPS, 0, {phase, " RX_DROPS"});
  endtask

  task automatic run_workload();
    logic [31:0] value;
    logic [31:0] previous;
    longint start_cycles;
    start_latency_epoch("workload");
    start_cycles = core_cycles;
    ring_background_percent = 20;
    transmit_traffic = 1'b1;
    receive_traffic = 1'b1;
    previous = 0;
    for (int i = 0; i < 32; i++) begin
      #2500;
      ring_read(ADDRESS_TX_PACKETS, value);
      if (value < previous || value > 32'(transmit_accepted_packets)) begin
        fail($sformatf("TX_PACKETS reads %0d after %0d, with %0d packets taken", value, previous,
                       transmit_accepted_packets));
      end
      previous = value;
      ring_read(ADDRESS_LINK_STATUS, value);
      if (value != 0) begin
        fail($sformatf("LINK_STATUS reads %h with no L1 request", value));
      end
    end
    drain("workload");
    stop_latency_epoch("workload", "");
    ring_background_percent = 0;
    check_clean_counters("workload");
    $display("workload: %0d packets in, %0d packets out", transmit_delivered_packets, receive_delivered_packets);
    $display("FIGURE cycles %0d", core_cycles - start_cycles);
  endtask

  task automatic run_reduced();
    start_latency_epoch("reduced");
    ring_background_percent = 10;
    traffic_for(15000.0);
    usb_out_ready_percent = 40;
    traffic_for(15000.0);
    usb_out_ready_mode = READY_BURSTS;
    pcie_out_ready_mode = READY_BURSTS;
    traffic_for(15000.0);
    pcie_out_ready_mode = READY_RANDOM;
    usb_out_ready_mode = READY_RANDOM;
    drain("reduced");
    stop_latency_epoch("reduced", "");
    ring_background_percent = 0;
    check_clean_counters("reduced");
  endtask

  // Payload beats per 1000 cycles between the first and the last group end, rounded
  function automatic longint capacity_figure(input longint first[2], input longint last[2], input int minimum_cycles,
                                            input string what);
    longint cycles;
    cycles = last[0] - first[0];
    if (first[0] < 0 || cycles < minimum_cycles) begin
      fail($sformatf("capacity %s: only %0d cycles of whole packet groups measured", what, cycles));
      return 0;
    end
    return ((last[1] - first[1]) * 500 / cycles + 1) / 2;
  endfunction

  function automatic real capacity_exact(input longint first[2], input longint last[2]);
    return last[0] > first[0] ? real'(last[1] - first[1]) * 250.0 / real'(last[0] - first[0]) : 0.0;
  endfunction

  // The buffers fill within the first few thousand cycles, and the figure is then taken over whole
  // packet groups, so it does not depend on where the window starts.
  task automatic measure_capacity(input int mix, input int settle_cycles, input int window_cycles,
                                  output longint transmit_figure, output longint receive_figure);
    transmit_mix = mix;
    receive_mix = mix;
    capacity_group = mix == MIX_SMALL ? 5 : 1;
    transmit_traffic = 1'b1;
    receive_traffic = 1'b1;
    repeat (settle_cycles) @(posedge core_clk);
    capacity_transmit_first = '{-1, 0};
    capacity_receive_first = '{-1, 0};
    capacity_counting = 1'b1;
    repeat (window_cycles) @(posedge core_clk);
    capacity_counting = 1'b0;
    transmit_figure = capacity_figure(capacity_transmit_first, capacity_transmit_last, window_cycles * 2 / 3, "transmit");
    receive_figure = capacity_figure(capacity_receive_first, capacity_receive_last, window_cycles * 2 / 3, "receive");
    $display({$sformatf("capacity mix %0d: transmit %0.2f, receive %0.2f beats per 1000 cycles over %0d and %0d cycles, ",
                        mix, capacity_exact(capacity_transmit_first, capacity_transmit_last),
                        capacity_exact(capacity_receive_first, capacity_receive_last),
                        capacity_transmit_last[0] - capacity_transmit_first[0],
                        capacity_receive_last[0] - capacity_receive_first[0]),
              $sformatf("%0d to %0d and %0d to %0d packets held", capacity_transmit_held[0], capacity_transmit_held[1],
                        capacity_receive_held[0], capacity_receive_held[1])});
  endtask

  // Mix A from a chosen offset between writer and reader. The far end's grants and pcie_out_ready
  // are held back while the transmit buffer takes transmit_hold packets beyond the 64 that the
  // power-on credits let through, and the receive path takes receive_hold packets. With both links
  // at the core clock the writer and the reader then move at the same rate, so the offset settles
  // where the hold and the release leave it.
  // The readers are released release_delay cycles after the writers restart, or before them when
  // it is negative, which sets the cycle at which the two streams meet. DLLPs of pad_slots move
  // the slot at which mix A starts.
  task automatic measure_offset(input int transmit_hold, input int receive_hold, input int release_delay,
                                output longint transmit_figure, output longint receive_figure);
    realtime start;
    int pad_slots;
    pad_slots = 0;
    void'($value$plusargs("pad_slots=%d", pad_slots));
    for (int i = 0; i < pad_slots; i++) begin
      queue_transmit_packet(new_dllp(), 0);
      queue_receive_packet(new_dllp(), 0, -1, 32'h0);
    end
    drain("before the offset hold");
    far_return_allowance = 0;
    pcie_out_ready_mode = READY_HELD;
    for (int i = 0; i < SLOTS + transmit_hold; i++) begin
      queue_transmit_packet(new_packet(MIX_SMALL, transmit_generated), 0);
      transmit_generated++;
    end
    receive_mix = MIX_SMALL;
    receive_budget = receive_hold;
    receive_traffic = receive_hold > 0;
    start = $realtime;
    while (transmit_words.size() != 0 || transmit_expected.size() + transmit_queued.size() != transmit_hold ||
           receive_budget != 0 || receive_beat_data.size() != 0) begin
      if ($realtime - start > 5000.0) begin
        fatal($sformatf("offset hold of %0d and %0d packets not reached: %0d transmit packets due, %0d receive beats left",
                        transmit_hold, receive_hold, transmit_expected.size() + transmit_queued.size(),
                        receive_beat_data.size()));
      end
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    receive_budget = -1;
    if (release_delay < 0) begin
      far_return_allowance = -1;
      pcie_out_ready_mode = READY_ALWAYS;
      repeat (-release_delay) @(posedge core_clk);
    end
    transmit_traffic = 1'b1;
    receive_traffic = 1'b1;
    repeat (release_delay) @(posedge core_clk);
    far_return_allowance = -1;
    pcie_out_ready_mode = READY_ALWAYS;
    measure_capacity(MIX_SMALL, 2000, 6000, transmit_figure, receive_figure);
  endtask

  // A beat that starts no packet never waits for slots. With the far end's grants held back, TLPs
  // of 16, 8, 4, 2 and 1 slots fill the last 31 free slots, so each is stored while fewer slots are
  // left than it takes, and eight IDL beats follow each. Every packet starts at DW 0, so each beat
  // is at most one line, and at the capacity clocks pcie_in_ready must stay high throughout.
  task automatic check_parser_acceptance();
    int sizes[5];
    longint spent;
    realtime start;
    sizes = '{16, 8, 4, 2, 1};
    far_return_allowance = 0;
    for (int i = 0; i < SLOTS; i++) begin
      queue_transmit_packet(new_dllp(), 0);
    end
    start = $realtime;
    while (transmit_expected.size() != 0 || transmit_queued.size() != 0 ||
           far_transmit_spent != far_transmit_granted) begin
      if ($realtime - start > 5000.0) begin
        fatal("64 DLLPs not sent before the acceptance check");
      end
      #10;
    end
    spent = far_transmit_spent;

    queue_transmit_packet(new_tlp(1024), 0);
    queue_transmit_packet(new_tlp(1024), 0);
    queue_transmit_packet(new_tlp(64), 0);
    foreach (sizes[i]) begin
      queue_transmit_packet(new_tlp(SEGMENT_DWS * sizes[i]), 32);
    end
    for (int i = 0; i < 32; i++) begin
      transmit_words.push_back(32'h0);
      transmit_word_ends.push_back(1'b0);
    end
    pcie_ready_held = 1'b1;
    while (transmit_words.size() != 0 || pcie_in_offered) begin
      #10;
    end
    pcie_ready_held = 1'b0;
    #500;
    if (far_transmit_spent != spent) begin
      fail("a packet was sent with the far end's grants held back");
    end
    far_return_allowance = -1;
    drain("parser acceptance next to a full buffer");
  endtask

  // Plusargs choose another offset for a sweep outside sign-off
  task automatic measure_worst_offset(output longint transmit_figure, output longint receive_figure);
    int transmit_hold;
    int receive_hold;
    int release_delay;
    transmit_hold = CAPACITY_TRANSMIT_WORST_HOLD;
    receive_hold = CAPACITY_RECEIVE_WORST_HOLD;
    release_delay = 0;
    void'($value$plusargs("transmit_hold=%d", transmit_hold));
    void'($value$plusargs("receive_hold=%d", receive_hold));
    void'($value$plusargs("release_delay=%d", release_delay));
    measure_offset(transmit_hold, receive_hold, release_delay, transmit_figure, receive_figure);
    drain("mix A from the worst offset");
    $display("FIGURE tx_beats_per_1000_cycles_worst_offset %0d", transmit_figure);
    $display("FIGURE rx_beats_per_1000_cycles_worst_offset %0d", receive_figure);
    if (transmit_figure < 500 || receive_figure < 500) begin
      fail($sformatf("mix A from holds of %0d and %0d packets, readers released %0d cycles after the writers: %0d and %0d",
                     transmit_hold, receive_hold, release_delay, transmit_figure, receive_figure));
    end
  endtask

  // Mix A (MIX_SMALL): 5-DW read requests with one Ack DLLP after every four, packed with no idle.
  // Mix B (MIX_FULL): 70-DW TLPs, STP, 4-DW header, 64 DWs of payload and LCRC.
  // DLLPs alone (MIX_DLLP): two DLLPs in every PCIe beat and one in every tunnel beat.
  // Runs of DLLPs (MIX_DLLP_RUNS): DLLPs with a 5- to 12-DW TLP in about one packet of seven.
  task automatic run_capacity();
    longint transmit_small;
    longint receive_small;
    longint transmit_full;
    longint receive_full;
    longint transmit_dllp;
    longint receive_dllp;
    longint transmit_figure;
    longint receive_figure;
    longint transmit_after;
    longint receive_after;
    longint transmit_offset;
    longint receive_offset;
    longint transmit_histories[3];
    longint receive_histories[3];
    // usb_clk runs as fast as the core here, so usb_in_ready may fall
    check_usb_in_ready = 1'b0;
    transmit_gap_percent = 0;
    receive_gap_percent = 0;
    transmit_idle_percent = 0;
    pcie_out_ready_mode = READY_ALWAYS;
    usb_out_ready_mode = READY_ALWAYS;
    far_return_delay_min = 0;
    far_return_delay_span = 0;
    if ($test$plusargs("offset_only")) begin
      measure_worst_offset(transmit_offset, receive_offset);
      check_clean_counters("capacity");
      return;
    end
    measure_capacity(MIX_SMALL, 4000, 30000, transmit_small, receive_small);
    measure_capacity(MIX_FULL, 4000, 30000, transmit_full, receive_full);

    // DLLPs arrive faster than the descriptor macros take them, so both inputs back up to their
    // ports with beats held in the port skid buffers. Runs of DLLPs between short TLPs start with
    // both buffers empty, so the parser's descriptor pushes back up before the free slots run out,
    // and the reads of the TLPs meet its writes in the banks. DLLPs alone are then measured.
    drain("mixes A and B");
    transmit_mix = MIX_DLLP_RUNS;
    receive_mix = MIX_DLLP_RUNS;
    transmit_traffic = 1'b1;
    receive_traffic = 1'b1;
    repeat (8000) @(posedge core_clk);
    measure_capacity(MIX_DLLP, 4000, 30000, transmit_dllp, receive_dllp);
    drain("capacity");
    $display("FIGURE tx_dllp_beats_per_1000_cycles %0d", transmit_dllp);
    $display("FIGURE rx_dllp_beats_per_1000_cycles %0d", receive_dllp);
    if (20 * (transmit_dllp - DLLP_BEATS_PER_1000_CYCLES) > DLLP_BEATS_PER_1000_CYCLES ||
        20 * (DLLP_BEATS_PER_1000_CYCLES - transmit_dllp) > DLLP_BEATS_PER_1000_CYCLES ||
        20 * (receive_dllp - DLLP_BEATS_PER_1000_CYCLES) > DLLP_BEATS_PER_1000_CYCLES ||
        20 * (DLLP_BEATS_PER_1000_CYCLES - receive_dllp) > DLLP_BEATS_PER_1000_CYCLES) begin
      fail($sformatf("DLLPs alone: transmit %0d, receive %0d beats per 1000 cycles, expected %0d within 5%%",
                     transmit_dllp, receive_dllp, DLLP_BEATS_PER_1000_CYCLES));
    end
    check_parser_acceptance();

    // Mix A after mix B. The bank of a line follows its slot, and the slot that the writer and the
    // reader of mix A reach depends on the packets before them, so the figure from power-on alone
    // does not show that the capacity holds after other traffic. Mix B above already follows mix A.
    transmit_mix = MIX_FULL;
    receive_mix = MIX_FULL;
    transmit_traffic = 1'b1;
    receive_traffic = 1'b1;
    repeat (4000) @(posedge core_clk);
    measure_capacity(MIX_SMALL, 4000, 30000, transmit_after, receive_after);
    drain("mix A after mix B");
    $display("FIGURE tx_beats_per_1000_cycles_after_traffic %0d", transmit_after);
    $display("FIGURE rx_beats_per_1000_cycles_after_traffic %0d", receive_after);

    // Mix A from the offset that meets most often in the banks
    measure_worst_offset(transmit_offset, receive_offset);

    // The floor holds in every history, so the figure is the lowest of them
    transmit_histories = '{transmit_full, transmit_after, transmit_offset};
    receive_histories = '{receive_full, receive_after, receive_offset};
    transmit_figure = transmit_small;
    receive_figure = receive_small;
    foreach (transmit_histories[i]) begin
      if (transmit_histories[i] < transmit_figure) begin
        transmit_figure = transmit_histories[i];
      end
      if (receive_histories[i] < receive_figure) begin
        receive_figure = receive_histories[i];
      end
    end
    $display("FIGURE tx_beats_per_1000_cycles %0d", transmit_figure);
    $display("FIGURE rx_beats_per_1000_cycles %0d", receive_figure);
    if (transmit_figure < 500 || receive_figure < 500) begin
      fail({$sformatf("capacity below 500 beats per 1000 cycles: transmit %0d, %0d, %0d and %0d, ", transmit_small,
                      transmit_full, transmit_after, transmit_offset),
            $sformatf("receive %0d, %0d, %0d and %0d (mix A, mix B, mix A after mix B, mix A from the worst offset)",
                      receive_small, receive_full, receive_after, receive_offset)});
    end
    check_clean_counters("capacity");
  endtask

  task automatic run_rate_switch();
    traffic_for(8000.0);
    drain("full mode");
    switch_rates(1'b1);
    traffic_for(12000.0);
    drain("after the switch to reduced mode");
    switch_rates(1'b0);
    traffic_for(8000.0);
    drain("after the switch back to full mode");
    switch_rates(1'b1);
    switch_rates(1'b0);
    traffic_for(4000.0);
    drain("after a switch with no traffic");
    check_clean_counters("rate switch");
  endtask

  task automatic run_hec_errors();
    pcie_packet packet;
    int offset;
    int beat_flags;
    int credits_before;
    int hec_errors;
    int protocol_errors;
    int drops;

    // Directed vectors from the reference model, both directions at once
    offset = 0;
    for (int i = 0; i < TRANSMIT_DIRECTED_PACKETS_SHAPES_COUNT; i++) begin
      packet = new();
      packet.kind = 3'(TRANSMIT_DIRECTED_PACKETS_SHAPES[i][18:16]);
      for (int j = 0; j < int'(TRANSMIT_DIRECTED_PACKETS_SHAPES[i][15:0]); j++) begin
        packet.words.push_back(TRANSMIT_DIRECTED_PACKETS_WORDS[offset]);
        offset++;
      end
      transmit_expected.push_back(packet);
    end
    for (int i = 0; i < TRANSMIT_DIRECTED_WORDS_COUNT; i++) begin
      transmit_words.push_back(TRANSMIT_DIRECTED_WORDS[i]);
      transmit_word_ends.push_back(1'b0);
    end
    offset = 0;
    for (int i = 0; i < RECEIVE_DIRECTED_PACKETS_SHAPES_COUNT; i++) begin
      packet = new();
      packet.kind = 3'(RECEIVE_DIRECTED_PACKETS_SHAPES[i][18:16]);
      for (int j = 0; j < int'(RECEIVE_DIRECTED_PACKETS_SHAPES[i][15:0]); j++) begin
        packet.words.push_back(RECEIVE_DIRECTED_PACKETS_WORDS[offset]);
        offset++;
      end
      receive_expected.push_back(packet);
    end
    for (int i = 0; i < RECEIVE_DIRECTED_BEATS_COUNT; i++) begin
      beat_flags = (RECEIVE_DIRECTED_BEATS[i][129] ? BEAT_START : 0) | (RECEIVE_DIRECTED_BEATS[i][128] ? BEAT_LAST : 0);
      receive_beat_data.push_back(RECEIVE_DIRECTED_BEATS[i][127:0]);
      receive_beat_flags.push_back(beat_flags);
    end
    drain("directed header errors");
    if (far_receive_spent != RECEIVE_DIRECTED_SEGMENTS ||
        far_receive_granted != SLOTS + RECEIVE_DIRECTED_CREDITS_RETURNED) begin
      fail($sformatf("directed vectors: %0d segments sent, %0d credits granted", far_receive_spent,
                     far_receive_granted));
    end
    expect_register(ADDRESS_TX_PACKETS, TRANSMIT_DIRECTED_PACKETS_SHAPES_COUNT, "directed TX_PACKETS");
    expect_register(ADDRESS_FRAMING_ERRORS, TRANSMIT_DIRECTED_FRAMING_ERRORS, "directed FRAMING_ERRORS");
    expect_register(ADDRESS_RX_PACKETS, RECEIVE_DIRECTED_PACKETS_SHAPES_COUNT, "directed RX_PACKETS");
    expect_register(ADDRESS_HEC_ERRORS, RECEIVE_DIRECTED_HEC_ERRORS, "directed HEC_ERRORS");
    expect_register(ADDRESS_PROTOCOL_ERRORS, RECEIVE_DIRECTED_PROTOCOL_ERRORS, "directed PROTOCOL_ERRORS");
    expect_register(ADDRESS_RX_DROPS, RECEIVE_DIRECTED_DROPS, "directed RX_DROPS");
    expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after malformed link-state packets");
    hec_errors = RECEIVE_DIRECTED_HEC_ERRORS;
    protocol_errors = RECEIVE_DIRECTED_PROTOCOL_ERRORS;
    drops = RECEIVE_DIRECTED_DROPS;

    // Credits of a dropped packet leave within 100 ns after the failing segment's last beat moves
    pcie_out_ready_mode = READY_HELD;
    for (int i = 0; i < 3; i++) begin
      credits_before = far_receive_credits;
      case (i)
        0: queue_receive_packet(new_tlp(5), 0, 0, 32'h0000_0010);
        1: queue_receive_packet(new_tlp(160), 0, 2, 32'h0008_0000);
        default: begin
          queue_partial_packet(new_tlp(200), 2);
          queue_receive_packet(new_tlp(5), 0, -1, 32'h0);
        end
      endcase
      while (receive_beat_data.size() != 0 || usb_in_offered) begin
        #5;
      end
      #(usb_in_last_move_time + 100.0 + 1.5 * usb_period() + 0.5 - $realtime);
      // The new packet that ends the third case is stored, so its own credit may still be out
      if (far_receive_credits < credits_before - (i == 2 ? 1 : 0)) begin
        fail($sformatf("dropped packet %0d: far end holds %0d credits 100 ns after the failing segment, not %0d",
                       i, far_receive_credits, credits_before));
      end
    end
    pcie_out_ready_mode = READY_RANDOM;
    drain("credits of dropped packets");

    // RX_DROPS counts segments: one bad one-segment packet, two stored segments and the bad third,
    // and the two stored segments dropped by the colliding first segment
    hec_errors += 2;
    protocol_errors += 1;
    drops += 6;
    expect_register(ADDRESS_HEC_ERRORS, 32'(hec_errors), "HEC_ERRORS after dropped packets");
    expect_register(ADDRESS_PROTOCOL_ERRORS, 32'(protocol_errors), "PROTOCOL_ERRORS after dropped packets");
    expect_register(ADDRESS_RX_DROPS, 32'(drops), "RX_DROPS after dropped packets");

    // Random traffic with single-bit header errors, where only the damaged packets disappear. Each
    // drops every one of its segments: those stored, the bad one and those discarded after it.
    expected_hec_errors = 0;
    expected_dropped_segments = 0;
    receive_corrupt_percent = 6;
    for (int i = 0; i < 12 && expected_hec_errors < 16; i++) begin
      traffic_for(4000.0);
    end
    drain("random header errors");
    if (expected_hec_errors < 16) begin
      fail($sformatf("only %0d header errors injected", expected_hec_errors));
    end
    expect_register(ADDRESS_HEC_ERRORS, 32'(hec_errors + expected_hec_errors), "HEC_ERRORS");
    expect_register(ADDRESS_PROTOCOL_ERRORS, 32'(protocol_errors), "PROTOCOL_ERRORS");
    expect_register(ADDRESS_RX_DROPS, 32'(drops + expected_dropped_segments), "RX_DROPS");
    expect_register(ADDRESS_FRAMING_ERRORS, TRANSMIT_DIRECTED_FRAMING_ERRORS, "FRAMING_ERRORS");
    expect_register(ADDRESS_TX_PACKETS, 32'(TRANSMIT_DIRECTED_PACKETS_SHAPES_COUNT + transmit_accepted_packets),
                    "TX_PACKETS");
    expect_register(ADDRESS_RX_PACKETS, 32'(receive_delivered_packets), "RX_PACKETS");
  endtask

  // The adapter spends every credit that it holds when it has packets waiting, and no more
  task automatic expect_transmit_spent(input longint extra, input string what);
    #3000;
    if (far_transmit_spent != far_transmit_granted - extra) begin
      fail($sformatf("%s: %0d tunneled packets sent against %0d credits granted", what, far_transmit_spent,
                     far_transmit_granted - extra));
    end
  endtask

  task automatic run_credits();
    realtime start;
    int held;

    // The far end grants few credits, then none, then more
    far_return_allowance = 0;
    usb_out_ready_mode = READY_ALWAYS;
    for (int i = 0; i < 70; i++) begin
      queue_transmit_packet(new_tlp(5), 0);
    end
    queue_transmit_packet(new_tlp(1031), 0);
    for (int i = 0; i < 10; i++) begin
      queue_transmit_packet(new_tlp(5), 1);
    end
    expect_transmit_spent(0, "all 64 initial credits");
    far_return_allowance = 3;
    expect_transmit_spent(0, "three more credits");
    far_return_allowance = 3;
    expect_transmit_spent(0, "three more credits");
    far_return_allowance = 10;
    expect_transmit_spent(10, "ten credits against a 17-segment packet");
    far_return_allowance = 7;
    expect_transmit_spent(0, "seventeen credits for a 17-segment packet");
    far_return_allowance = -1;
    drain("transmit starvation");

    // The controller stalls while the far end spends every credit on minimum packets
    pcie_out_ready_mode = READY_HELD;
    receive_mix = MIX_MINIMUM;
    receive_gap_percent = 0;
    receive_traffic = 1'b1;
    start = $realtime;
    held = -1;
    while (far_receive_credits != 0 || far_receive_spent != held) begin
      held = int'(far_receive_spent);
      #2000;
      if ($realtime - start > 40000.0) begin
        fatal("the far end never ran out of credits with the PCIe output stalled");
      end
    end
    receive_traffic = 1'b0;
    #1000;
    if (usb_in_offered || usb_in_segment) begin
      fail("the far end is still sending with no credit left");
    end
    receive_beat_data.delete();
    receive_beat_flags.delete();
    receive_queued.delete();
    $display("credits: %0d minimum packets held with the PCIe output stalled", receive_expected.size());
    if (receive_expected.size() < SLOTS) begin
      fail($sformatf("only %0d packets held for %0d slots", receive_expected.size(), SLOTS));
    end
    queue_receive_packet(new_tlp(5), BEAT_NO_CREDIT, -1, 32'h0);
    #2000;
    expect_register(ADDRESS_PROTOCOL_ERRORS, 1, "segment without a credit");
    pcie_out_ready_mode = READY_RANDOM;
    receive_mix = MIX_RANDOM;
    receive_gap_percent = 10;
    drain("receive buffer full");
    expect_register(ADDRESS_RX_DROPS, 32'h1, "RX_DROPS after a segment without a credit");

    // Credit loop latency in both modes
    start_latency_epoch("credit loop, full mode");
    traffic_for(12000.0);
    drain("credit loop, full mode");
    stop_latency_epoch("credit loop, full mode", "credit_loop_full_ns");
    switch_rates(1'b1);
    start_latency_epoch("credit loop, reduced mode");
    traffic_for(20000.0);
    drain("credit loop, reduced mode");
    stop_latency_epoch("credit loop, reduced mode", "credit_loop_reduced_ns");
    switch_rates(1'b0);
  endtask

  task automatic l1_cycle_from_both(input string what);
    l1_request = 1'b1;
    queue_link_state(2'b01);
    wait_link_state(2'b01, what);
    wait_pm(1'b1, 1'b0, {what, " entry"});
    queue_link_state(2'b10);
    wait_pm(1'b1, 1'b1, {what, " far-end exit"});
    l1_request = 1'b0;
    wait_link_state(2'b10, what);
    wait_pm(1'b0, 1'b0, {what, " exit"});
  endtask

  task automatic run_l1();
    // Entry and exit by the controller
    l1_request = 1'b1;
    wait_link_state(2'b01, "controller entry");
    wait_pm(1'b1, 1'b0, "controller entry");
    expect_register(ADDRESS_LINK_STATUS, 32'h1, "LINK_STATUS in local L1");
    l1_request = 1'b0;
    wait_link_state(2'b10, "controller exit");
    wait_pm(1'b0, 1'b0, "controller exit");
    expect_register(ADDRESS_LINK_STATUS, 32'h0, "LINK_STATUS after local exit");

    // The far end asks to leave L1
    l1_request = 1'b1;
    wait_link_state(2'b01, "entry before far-end exit");
    wait_pm(1'b1, 1'b0, "entry before far-end exit");
    queue_link_state(2'b10);
    wait_pm(1'b1, 1'b1, "far-end exit request");
    hold_pm(1'b1, 1'b1, 500.0, "exit request held while l1_req is high");
    l1_request = 1'b0;
    wait_link_state(2'b10, "exit after a far-end request");
    wait_pm(1'b0, 1'b0, "exit after a far-end request");

    // Far-end entry and exit alone
    queue_link_state(2'b01);
    expect_register(ADDRESS_LINK_STATUS, 32'h2, "LINK_STATUS in remote L1");
    hold_pm(1'b0, 1'b0, 200.0, "remote L1 alone");
    queue_link_state(2'b10);
    expect_register(ADDRESS_LINK_STATUS, 32'h0, "LINK_STATUS after remote exit");
    hold_pm(1'b0, 1'b0, 200.0, "remote exit alone");
    expect_no_link_state("far-end entry and exit");

    // Both sides at once
    l1_request = 1'b1;
    queue_link_state(2'b01);
    wait_link_state(2'b01, "entry from both sides");
    wait_pm(1'b1, 1'b0, "entry from both sides");
    expect_register(ADDRESS_LINK_STATUS, 32'h3, "LINK_STATUS in L1 on both sides");
    queue_link_state(2'b10);
    wait_pm(1'b1, 1'b1, "far-end exit from both sides");
    expect_register(ADDRESS_LINK_STATUS, 32'h1, "LINK_STATUS after remote exit");
    l1_request = 1'b0;
    wait_link_state(2'b10, "exit from both sides");
    wait_pm(1'b0, 1'b0, "exit from both sides");

    // L1 disabled in CONTROL
    ring_write(ADDRESS_CONTROL, 32'h0);
    #200;
    l1_request = 1'b1;
    hold_pm(1'b0, 1'b0, 2000.0, "L1 request while disabled");
    expect_no_link_state("L1 request while disabled");
    ring_write(ADDRESS_CONTROL, 32'h1);
    wait_link_state(2'b01, "entry once enabled");
    wait_pm(1'b1, 1'b0, "entry once enabled");
    l1_request = 1'b0;
    wait_link_state(2'b10, "exit once enabled");
    wait_pm(1'b0, 1'b0, "exit once enabled");

    // Entry waits until the transmit buffer is empty
    far_return_allowance = 0;
    usb_out_ready_mode = READY_ALWAYS;
    for (int i = 0; i < 80; i++) begin
      queue_transmit_packet(new_tlp(5), 0);
    end
    expect_transmit_spent(0, "credits spent before an L1 request");
    l1_request = 1'b1;
    hold_pm(1'b0, 1'b0, 2000.0, "L1 request with packets stored");
    expect_no_link_state("L1 request with packets stored");
    far_return_allowance = -1;
    wait_link_state(2'b01, "entry after the buffer drained");
    if (transmit_queue_at_link_state != 0) begin
      fail($sformatf("L1 entry sent with %0d packets not yet sent", transmit_queue_at_link_state));
    end
    wait_pm(1'b1, 1'b0, "entry after the buffer drained");
    l1_request = 1'b0;
    wait_link_state(2'b10, "exit after the buffer drained");
    wait_pm(1'b0, 1'b0, "exit after the buffer drained");
    usb_out_ready_mode = READY_RANDOM;
    drain("L1 with stored packets");

    // The request falls before the enter-L1 packet could be committed for want of a credit
    far_return_allowance = 0;
    usb_out_ready_mode = READY_ALWAYS;
    for (int i = 0; i < SLOTS; i++) begin
      queue_transmit_packet(new_tlp(5), 0);
    end
    expect_transmit_spent(0, "credits spent before a short L1 request");
    l1_request = 1'b1;
    hold_pm(1'b0, 1'b0, 1000.0, "L1 request without a credit");
    l1_request = 1'b0;
    hold_pm(1'b0, 1'b0, 200.0, "L1 request withdrawn");
    far_return_allowance = -1;
    wait_link_state(2'b01, "entry committed after the request fell");
    wait_link_state(2'b10, "exit after the request fell");
    hold_pm(1'b0, 1'b0, 500.0, "no acknowledge after the request fell");
    usb_out_ready_mode = READY_RANDOM;
    drain("short L1 request");

    // More L1 cycles than credits, with receive traffic flowing throughout. Link-state packets
    // spend credits and must return them.
    receive_traffic = 1'b1;
    for (int i = 0; i < 70; i++) begin
      l1_cycle_from_both($sformatf("L1 cycle %0d", i));
    end
    receive_traffic = 1'b0;
    expect_no_link_state("L1 cycles");
    wait_credits_home("L1 cycles");
    traffic_for(5000.0);
    drain("traffic after L1 cycles");
    check_clean_counters("L1");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] reset_values[10];

    // Read of CONTROL with tag 0x0100 after a reset, the specification's example
    ring_send.push_back(64'h0101_0100_0000_0000);
    repeat (6) @(posedge ring_clk);
    if (!ring_response_value.exists(16'h0100) || ring_response_value[16'h0100] !== 32'h1) begin
      fail("no answer 0x8101_0100_0000_0001 to the read of CONTROL");
    end

    // Reset values
    reset_values = '{ID_VALUE, CONTROL_RESET, HOP_ID_RESET, 0, 0, 0, 0, 0, 0, 0};
    for (int address = 0; address < 10; address++) begin
      ring_read(8'(address), value);
      if (value !== reset_values[address]) begin
        fail($sformatf("register %0d resets to %h, expected %h", address, value, reset_values[address]));
      end
    end
    ring_read(8'h0A, value);
    ring_read(8'h3F, value);
    ring_read(8'hFF, value);

    // Writes, read-only registers and unused bits, each answer checked by the pipeline model
    ring_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_read(ADDRESS_CONTROL, value);
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_write(ADDRESS_HOP_ID, 32'hFFFF_FFFF);
    ring_read(ADDRESS_HOP_ID, value);
    ring_write(ADDRESS_ID, 32'h1234_5678);
    ring_write(8'h0C, 32'hFFFF_FFFF);
    ring_read(8'h0C, value);
    ring_write(ADDRESS_TX_PACKETS, 32'h0000_1234);
    expect_register(ADDRESS_TX_PACKETS, 0, "TX_PACKETS after a write");
    ring_write(ADDRESS_LINK_STATUS, 32'h3);
    expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after a write");

    // Foreign flits every cycle, mixed with requests to this node
    ring_background_percent = 100;
    for (int i = 0; i < 20; i++) begin
      ring_send.push_back(foreign_flit());
      ring_send.push_back({1'b0, 1'b0, NODE_ID, ADDRESS_ID, 16'hF000 + 16'(i), random_word()});
      ring_send.push_back({1'b1, 1'b0, NODE_ID, ADDRESS_CONTROL, 16'hE000 + 16'(i), random_word()});
    end
    repeat (200) @(posedge ring_clk);
    ring_background_percent = 50;

    // Back-to-back writes and a read right after them. The core ends with the later value.
    ring_send.push_back({1'b0, 1'b1, NODE_ID, ADDRESS_HOP_ID, 16'hD001, 32'h0123_0456});
    ring_send.push_back({1'b0, 1'b1, NODE_ID, ADDRESS_HOP_ID, 16'hD002, 32'h0155_02AA});
    ring_send.push_back({1'b0, 1'b0, NODE_ID, ADDRESS_HOP_ID, 16'hD003, 32'h0});
    repeat (8) @(posedge ring_clk);
    if (ring_response_value[16'hD003] !== 32'h0155_02AA) begin
      fail("a read right after two writes does not return the later value");
    end

    // New HopIDs in both directions reach the core within 100 ns
    transmit_hop = 11'h2AA;
    receive_hop = 11'h155;
    #100;
    traffic_for(8000.0);
    drain("traffic with written HopIDs");
    check_clean_counters("ring");

    // A segment with the old HopID after a change is dropped
    ring_write(ADDRESS_HOP_ID, HOP_ID_RESET);
    transmit_hop = 11'd1;
    #100;
    queue_receive_packet(new_tlp(9), BEAT_DISCARDED, -1, 32'h0);
    #3000;
    receive_hop = 11'd1;
    traffic_for(4000.0);
    drain("traffic after a HopID change");
    expect_register(ADDRESS_PROTOCOL_ERRORS, 1, "segment with a stale HopID");
    expect_register(ADDRESS_RX_DROPS, 1, "RX_DROPS after a segment with a stale HopID");
    ring_background_percent = 0;
  endtask

  // PCIe reset while our side is in L1. The port reads the controller's request again after the
  // reset, and the controller may keep it or come back with it low.
  task automatic pcie_reset_in_l1(input bit request_after);
    pcie_reset_request = 1'b1;
    while (pcie_rst_n) #1;
    l1_request = request_after;
    #50;
    pcie_release_request = 1'b1;
    while (!pcie_rst_n) #1;
  endtask

  task automatic run_resets();
    int held;
    int delivered_before;
    realtime start;

    // A PCIe reset in L1 takes our side back to L0 with one exit-L1 packet and nothing else
    l1_request = 1'b1;
    wait_link_state(2'b01, "L1 entry before a PCIe reset");
    wait_pm(1'b1, 1'b0, "L1 entry before a PCIe reset");
    pcie_reset_in_l1(1'b0);
    wait_link_state(2'b10, "exit-L1 after a PCIe reset in L1");
    hold_pm(1'b0, 1'b0, 2000.0, "after a PCIe reset in L1");
    expect_no_link_state("PCIe reset in L1");
    expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after a PCIe reset in L1");

    // A request still high after the reset is a new one
    l1_request = 1'b1;
    wait_link_state(2'b01, "L1 entry before a PCIe reset with the request held");
    wait_pm(1'b1, 1'b0, "L1 entry before a PCIe reset with the request held");
    pcie_reset_in_l1(1'b1);
    wait_link_state(2'b10, "exit-L1 after a PCIe reset with the request held");
    wait_link_state(2'b01, "entry for the request held over a PCIe reset");
    wait_pm(1'b1, 1'b0, "entry for the request held over a PCIe reset");
    l1_request = 1'b0;
    wait_link_state(2'b10, "exit after a PCIe reset with the request held");
    wait_pm(1'b0, 1'b0, "exit after a PCIe reset with the request held");

    // A PCIe reset in L0 after an odd number of L1 handshakes sends nothing
    l1_request = 1'b1;
    wait_link_state(2'b01, "L1 entry before a PCIe reset in L0");
    l1_request = 1'b0;
    wait_link_state(2'b10, "L1 exit before a PCIe reset in L0");
    wait_pm(1'b0, 1'b0, "L1 exit before a PCIe reset in L0");
    reset_pulse("pcie", 50.0);
    hold_pm(1'b0, 1'b0, 2000.0, "after a PCIe reset in L0");
    expect_no_link_state("PCIe reset in L0");
    drain("PCIe resets and L1");

    // PCIe reset in mid-traffic, with the transmit buffer holding packets
    ring_background_percent = 20;
    far_return_allowance = 0;
    traffic_for(3000.0);
    far_return_allowance = -1;
    traffic_for(1500.0);
    reset_on_busy_output = 1'b1;
    reset_pulse("pcie", 150.0);
    reset_on_busy_output = 1'b0;
    traffic_for(5000.0);
    drain("PCIe reset");

    // PCIe reset with the PCIe output stalled, so that the path past the receive buffer is full and
    // the framer is in the middle of a packet
    pcie_out_ready_mode = READY_HELD;
    traffic_for(2500.0);
    reset_pulse("pcie", 100.0);
    pcie_out_ready_mode = READY_RANDOM;
    traffic_for(3000.0);
    drain("PCIe reset with the PCIe output stalled");
    expect_no_link_state("PCIe resets");
    expect_register(ADDRESS_FRAMING_ERRORS, 0, "FRAMING_ERRORS after PCIe resets");
    expect_register(ADDRESS_HEC_ERRORS, 0, "HEC_ERRORS after PCIe resets");

    // USB4 reset in mid-traffic while the far end is in L1
    queue_link_state(2'b01);
    expect_register(ADDRESS_LINK_STATUS, 32'h2, "LINK_STATUS with the far end in L1");
    traffic_for(4000.0);
    reset_on_busy_output = 1'b1;
    reset_pulse("usb", 150.0);
    traffic_for(3000.0);
    reset_pulse("usb", 100.0);
    reset_on_busy_output = 1'b0;
    traffic_for(5000.0);
    drain("USB4 reset");
    expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after a USB4 reset");

    // USB4 reset with the USB4 output stalled, so that the path past the transmit buffer is full,
    // the encapsulator is in the middle of a packet and the next one may hold its credits
    usb_out_ready_mode = READY_HELD;
    traffic_for(2500.0);
    reset_pulse("usb", 100.0);
    usb_out_ready_mode = READY_RANDOM;
    traffic_for(3000.0);
    drain("USB4 reset with the USB4 output stalled");

    // USB4 reset with the USB4 output stalled behind DLLPs. A DLLP is one line, so the encapsulator
    // stops between packets and holds one whose credits are spent but whose first line is not read.
    // That packet keeps its place and must wait for the far end's new grants.
    transmit_mix = MIX_DLLP;
    usb_out_ready_mode = READY_HELD;
    traffic_for(2500.0);
    reset_pulse("usb", 100.0);
    usb_out_ready_mode = READY_RANDOM;
    transmit_mix = MIX_RANDOM;
    traffic_for(3000.0);
    drain("USB4 reset with DLLPs at the stalled USB4 output");
    expect_register(ADDRESS_HEC_ERRORS, 0, "HEC_ERRORS after USB4 resets");
    expect_register(ADDRESS_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS after USB4 resets");
    expect_register(ADDRESS_RX_DROPS, 0, "RX_DROPS after USB4 resets");

    // USB4 reset with 40 packets held behind a stalled controller, after which only free slots are granted
    delivered_before = receive_delivered_packets;
    pcie_out_ready_mode = READY_HELD;
    receive_mix = MIX_MINIMUM;
    receive_budget = 40;
    receive_traffic = 1'b1;
    start = $realtime;
    while (receive_beat_data.size() != 0 || usb_in_offered || receive_expected.size() != 40) begin
      if ($realtime - start > 20000.0) begin
        fatal("40 packets not accepted behind a stalled controller");
      end
      #100;
    end
    receive_traffic = 1'b0;
    #3000;
    held = far_receive_credits;
    if (held < SLOTS - 40 || held > SLOTS - 40 + 16) begin
      fail($sformatf("far end holds %0d credits with 40 packets held", held));
    end
    reset_pulse("usb", 150.0);
    #3000;
    if (far_receive_credits != held - 1) begin
      fail($sformatf("after a USB4 reset the far end holds %0d credits, expected the %0d free slots less one sent",
                     far_receive_credits, held));
    end
    pcie_out_ready_mode = READY_RANDOM;
    receive_mix = MIX_RANDOM;
    receive_budget = -1;
    drain("USB4 reset with packets held");
    if (receive_delivered_packets - delivered_before != 41) begin
      fail($sformatf("%0d of 41 packets held behind the stalled controller delivered",
                     receive_delivered_packets - delivered_before));
    end

    // Core reset in mid-traffic, with the far end in L1 so that the status registers hold a
    // snapshot that is not 0. The far end resets its path with the core, which leaves L1.
    queue_link_state(2'b01);
    expect_register(ADDRESS_LINK_STATUS, 32'h2, "LINK_STATUS with the far end in L1 before a core reset");
    link_status_held = 32'h2;
    traffic_for(4000.0);
    reset_pulse("core", 100.0);
    link_status_held = 32'h0;
    traffic_for(5000.0);
    drain("core reset");
    check_clean_counters("core reset");
    expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after a core reset");

    // Core reset after an odd number of configuration writes. The far end holds its grants and its
    // packets until the reload bound has passed, so every header sent and every segment checked
    // after that uses the written HopIDs, and an L1 request finds L1 disabled, all without a ring write.
    ring_write(ADDRESS_HOP_ID, 32'h0155_02AA);
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_write(ADDRESS_HOP_ID, 32'h0155_02AA);
    transmit_hop = 11'h2AA;
    receive_hop = 11'h155;
    #100;
    traffic_for(4000.0);
    far_hold_after_core = real'(CONFIG_RELOAD_RING_CYCLES) * ring_period;
    reset_pulse("core", 100.0);
    while ($realtime < far_hold_until) #1;
    far_hold_after_core = 0.0;
    l1_request = 1'b1;
    hold_pm(1'b0, 1'b0, 4000.0, "L1 request with traffic after a core reset, l1_enable written 0");
    drain("core reset with a written configuration");
    hold_pm(1'b0, 1'b0, 1000.0, "L1 request when idle after a core reset, l1_enable written 0");
    l1_request = 1'b0;
    expect_no_link_state("core reset with L1 disabled");
    check_clean_counters("core reset with a written configuration");
    expect_register(ADDRESS_HOP_ID, 32'h0155_02AA, "HOP_ID after a core reset");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset");
    ring_write(ADDRESS_CONTROL, CONTROL_RESET);
    ring_write(ADDRESS_HOP_ID, HOP_ID_RESET);
    transmit_hop = 11'd1;
    receive_hop = 11'd1;
    #100;

    // Ring resets in reduced mode. The first clears the update toggle at both ends, so the second
    // comes after an odd number of configuration writes whatever went before. The core keeps the
    // written HopIDs and l1_enable at 0 while the registers read their reset values.
    switch_rates(1'b1);
    queue_link_state(2'b01);
    expect_register(ADDRESS_LINK_STATUS, 32'h2, "LINK_STATUS with the far end in L1 before a ring reset");
    link_status_held = 32'h2;
    reset_pulse("ring", 100.0);
    ring_write(ADDRESS_HOP_ID, 32'h03C3_02A5);
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_write(ADDRESS_HOP_ID, 32'h03C3_02A5);
    transmit_hop = 11'h2A5;
    receive_hop = 11'h3C3;
    #100;
    traffic_for(4000.0);
    ring_send.push_back({1'b0, 1'b0, NODE_ID, ADDRESS_ID, 16'h7001, 32'h0});
    ring_send.push_back(foreign_flit());
    reset_pulse("ring", 300.0);
    traffic_for(4000.0);
    expect_register(ADDRESS_HOP_ID, HOP_ID_RESET, "HOP_ID after a ring reset");
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after a ring reset");
    drain("ring reset");
    l1_request = 1'b1;
    hold_pm(1'b0, 1'b0, 2000.0, "L1 request after a ring reset, l1_enable written 0");
    l1_request = 1'b0;
    expect_no_link_state("ring reset with L1 disabled");
    check_clean_counters("ring reset");
    queue_link_state(2'b10);
    expect_register(ADDRESS_LINK_STATUS, 0, "LINK_STATUS after the far end leaves L1");
    link_status_held = 32'h0;

    // Core and ring resets together after an odd number of configuration writes, released 300 ns
    // apart in both orders. The held words are then the reset values, so the core must use HopID 1
    // and l1_enable at 1, and nothing that was written before the resets may come back.
    for (int order = 0; order < 2; order++) begin
      ring_write(ADDRESS_HOP_ID, 32'h0155_02AA);
      ring_write(ADDRESS_CONTROL, 32'h0);
      ring_write(ADDRESS_HOP_ID, 32'h0155_02AA);
      transmit_hop = 11'h2AA;
      receive_hop = 11'h155;
      #100;
      traffic_for(3000.0);
      core_and_ring_reset(order == 0, 300.0);
      l1_request = 1'b1;
      wait_link_state(2'b01, "L1 entry after core and ring resets released apart");
      wait_pm(1'b1, 1'b0, "L1 entry after core and ring resets released apart");
      l1_request = 1'b0;
      wait_link_state(2'b10, "L1 exit after core and ring resets released apart");
      wait_pm(1'b0, 1'b0, "L1 exit after core and ring resets released apart");
      traffic_for(4000.0);
      drain("core and ring resets released apart");
      expect_no_link_state("core and ring resets released apart");
      check_clean_counters("core and ring resets released apart");
      expect_register(ADDRESS_HOP_ID, HOP_ID_RESET, "HOP_ID after core and ring resets");
      expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after core and ring resets");
    end
    $display("resets: %0d packets lost next to resets, %0d ring flits lost in the ring reset window",
             packets_lost, ring_flits_lost);
    ring_write(ADDRESS_CONTROL, CONTROL_RESET);
    ring_write(ADDRESS_HOP_ID, HOP_ID_RESET);
    transmit_hop = 11'd1;
    receive_hop = 11'd1;
    #100;
    traffic_for(3000.0);
    drain("after the configuration returns to its defaults");
    ring_background_percent = 0;
    expect_no_link_state("resets");
  endtask

  // ---------------------------------------------------------------------------------------------

  // Each run is its own process, which keeps the code of every run apart
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "capacity") begin
      run_capacity();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reduced") begin
      run_reduced();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rate_switch") begin
      run_rate_switch();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hec_errors") begin
      run_hec_errors();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credits") begin
      run_credits();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "l1") begin
      run_l1();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1'b1;
    end
  end

  real watchdog_ns = 1500000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!(test_name inside {"workload", "capacity", "reduced", "rate_switch", "hec_errors", "credits", "l1", "ring",
                            "resets"})) begin
      fatal($sformatf("unknown test %s", test_name));
    end
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) begin
      random_state = 32'h2545_F491;
    end
    if (test_name == "capacity") begin
      pcie_fast_period = core_period;
      usb_fast_period = core_period;
      grant_edge_first = 6;
      grant_edge_last = 7;
    end
    if (test_name == "reduced") begin
      rate_sel_pcie = 1'b1;
      rate_sel_usb = 1'b1;
    end
    default_patterns();
    check_header_code();

    // The resets run also offers a beat on each input from the release of the power-on reset
    if (test_name == "resets") begin
      queue_transmit_packet(new_tlp(5), 0);
      queue_receive_packet(new_tlp(5), BEAT_BORROW, -1, 32'h0);
    end

    // Power-on reset of every domain, released on each domain's clock
    #60;
    checks_armed = 1'b1;
    #40;
    core_release_request = 1'b1;
    pcie_release_request = 1'b1;
    usb_release_request = 1'b1;
    ring_release_request = 1'b1;
    #50;
    drain("power-on reset");
    if (test_name == "resets" && (pcie_first_moves != 1 || usb_first_moves != 1)) begin
      fail($sformatf("power-on reset: %0d beats on pcie_in and %0d on usb_in at the first edge that ready allows",
                     pcie_first_moves, usb_first_moves));
    end

    run_started = 1'b1;
    wait (run_finished);
    $display("%s: %0.1f us simulated", test_name, $realtime / 1000.0);
    finish_run();
  end

  initial begin
    #(watchdog_ns);
    fatal("watchdog: the run did not finish");
  end

endmodule
