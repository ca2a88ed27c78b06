// Quilotoa-RTX top-level testbench

`timescale 1ns/1ps

module quilotoa_rtx_tb;

  import qrtx_tb_pkg::*;

  localparam int CASE_WORDS = 8192;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam longint STUCK_CYCLES = 3000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CMD_BASE = 8'h04;
  localparam logic [7:0] REG_CMD_NEXT = 8'h05;
  localparam logic [7:0] REG_CMD_EXEC = 8'h06;
  localparam logic [7:0] REG_SNAP = 8'h08;
  localparam logic [7:0] REG_COUNT0 = 8'h10;

  localparam logic [1:0] RING_EMPTY = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_DONE = 2'd3;

  // Run options
  string test_name;
  int seed;
  int trace_slot;
  real period_ns;

  // Clocks
  logic clk;
  logic ring_clk;
  bit clk_paused;

  initial begin
    clk = 0;
    clk_paused = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      if (!clk_paused || clk)
        clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design under test
  logic rst_n;
  logic ring_rst_n;
  logic nack_valid;
  logic [95:0] nack_data;
  logic nack_ready;
  logic trim_valid;
  logic [47:0] trim_data;
  logic trim_ready;
  logic burst_valid;
  logic [63:0] burst_data;
  logic burst_ready;
  logic window_valid;
  logic [47:0] window_data;
  logic window_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  quilotoa_rtx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .nack_valid(nack_valid),
    .nack_data(nack_data),
    .nack_ready(nack_ready),
    .trim_valid(trim_valid),
    .trim_data(trim_data),
    .trim_ready(trim_ready),
    .burst_valid(burst_valid),
    .burst_data(burst_data),
    .burst_ready(burst_ready),
    .window_valid(window_valid),
    .window_data(window_data),
    .window_ready(window_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  slot_scoreboard board;
  bench_random rng;

  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core reset tracking
  bit core_ignore;
  bit core_watch;
  longint core_release_at;
  longint core_ready_at;

  // Input streams
  logic [95:0] nack_queue[$];
  logic [47:0] trim_queue[$];
  int nack_gap;
  int trim_gap;
  int nack_wait;
  int trim_wait;
  longint nacks_accepted;
  longint trims_accepted;
  longint nack_last_at;
  longint trim_last_at;
  bit latency_armed;
  bit latency_running;
  longint latency_start;
  int first_burst_cycles;

  always @(posedge clk) begin
    if (nack_valid && nack_ready && !core_ignore) begin
      if (nack_data[9:0] == trace_slot)
        $display("%0d: NACK ack %06x first %06x count %0d next %06x", cycle, nack_data[33:10],
                 nack_data[57:34], nack_data[71:58], nack_data[95:72]);
      board.nack(nack_data, cycle);
      nacks_accepted++;
      nack_last_at = cycle;
      if (latency_armed) begin
        latency_armed = 0;
        latency_running = 1;
        latency_start = cycle;
      end
    end
    if (trim_valid && trim_ready && !core_ignore) begin
      if (trim_data[9:0] == trace_slot)
        $display("%0d: trim first %06x count %0d", cycle, trim_data[33:10], trim_data[47:34]);
      board.trim(trim_data, cycle);
      trims_accepted++;
      trim_last_at = cycle;
    end

    if (!nack_valid || nack_ready) begin
      if (nack_queue.size() != 0 && nack_wait == 0) begin
        nack_valid <= 1;
        nack_data <= nack_queue.pop_front();
        nack_wait <= nack_gap;
      end else begin
        nack_valid <= 0;
        if (nack_wait != 0)
          nack_wait <= nack_wait - 1;
      end
    end
    if (!trim_valid || trim_ready) begin
      if (trim_queue.size() != 0 && trim_wait == 0) begin
        trim_valid <= 1;
        trim_data <= trim_queue.pop_front();
        trim_wait <= trim_gap;
      end else begin
        trim_valid <= 0;
        if (trim_wait != 0)
          trim_wait <= trim_wait - 1;
      end
    end
  end

  // Output streams
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PULSE} ready_mode_t;
  ready_mode_t burst_mode;
  ready_mode_t window_mode;
  int burst_low_left;
  int window_low_left;
  longint burst_ready_since;
  bit burst_stalled;
  bit window_stalled;
  logic [63:0] burst_held;
  logic [47:0] window_held;
  longint bursts_seen;
  longint windows_seen;
  longint last_transfer_at;

  // Burst rows of the virus window
  bit virus_watch;
  int virus_last_row[LANES];
  longint virus_bursts;
  longint virus_row_repeats;

  // Observed records kept for the case checks
  bit collecting;
  bit windows_loose;
  bit loose_slot[SLOTS];
  logic [63:0] case_bursts[$];
  logic [47:0] case_windows[$];

  // Records kept for the arbitration checks
  bit logging;
  int burst_lanes[$];
  int window_lanes[$];
  longint slot_bursts[SLOTS];
  longint slot_burst_at[SLOTS];
  int order_lane;
  int order_seen;
  int order_previous;
  longint order_at[$];

  function automatic logic next_ready(ready_mode_t mode, inout int low_left);
    if (mode == READY_HIGH)
      return 1;
    if (mode == READY_LOW)
      return 0;
    if (mode == READY_PULSE)
      return cycle % 6 == 0;
    if (low_left > 0) begin
      low_left--;
      return 0;
    end
    if (rng.chance(1))
      low_left = 20 + rng.below(200);
    return !rng.chance(25);
  endfunction

  // The drain search grants the first pending row after the last one granted.
  // Judge only while more than eight rows wait, because the bench learns of a
  // drained row later than the search does.
  function automatic void check_drain_step(int row);
    int waiting;
    int expected;
    waiting = 0;
    expected = order_previous;
    for (int step = 255; step >= 1; step--) begin
      int candidate;
      candidate = (order_previous + step) % 256;
      if (!board.list_empty(candidate * 4 + order_lane)) begin
        waiting++;
        expected = candidate;
      end
    end
    if (order_seen >= 4 && waiting > 8 && row != expected)
      board.fail($sformatf("lane %0d drained row %0d after row %0d, while row %0d was pending",
                           order_lane, row, order_previous, expected));
    order_previous = row;
    order_seen++;
    order_at.push_back(cycle);
  endfunction

  always @(posedge clk) begin
    if (!core_ignore) begin
      if (core_watch) begin
        if (burst_valid || window_valid)
          board.fail("output valid high while the core is in reset or clearing");
        if (nack_ready || trim_ready) begin
          if (rst_n && cycle - core_release_at >= 256) begin
            core_watch = 0;
            core_ready_at = cycle;
            if (!(nack_ready && trim_ready))
              board.fail("nack_ready and trim_ready rose on different cycles after the sweep");
            if (cycle - core_release_at > 272)
              board.fail($sformatf("input readies rose %0d cycles after the core reset released",
                                   cycle - core_release_at));
          end else begin
            board.fail($sformatf("input ready high while the core is in reset or %0d cycles after it released",
                                 cycle - core_release_at));
          end
        end
      end

      if (burst_stalled && (!burst_valid || burst_data !== burst_held))
        board.fail($sformatf("burst withdrawn or changed while burst_ready was low (%s)",
                             burst_text(burst_held)));
      if (window_stalled && (!window_valid || window_data !== window_held))
        board.fail($sformatf("window update withdrawn or changed while window_ready was low (%s)",
                             window_text(window_held)));

      if (burst_valid && burst_ready) begin
        if (burst_data[9:0] == trace_slot)
          $display("%0d: %s", cycle, burst_text(burst_data));
        if (order_lane == int'(burst_data[1:0]))
          check_drain_step(int'(burst_data[9:2]));
        board.burst(burst_data, cycle, burst_ready_since);
        slot_bursts[burst_data[9:0]]++;
        slot_burst_at[burst_data[9:0]] = cycle;
        if (logging)
          burst_lanes.push_back(int'(burst_data[1:0]));
        bursts_seen++;
        if (virus_watch) begin
          if (virus_last_row[burst_data[1:0]] == int'(burst_data[9:2]))
            virus_row_repeats++;
          virus_last_row[burst_data[1:0]] = int'(burst_data[9:2]);
          virus_bursts++;
        end
        last_transfer_at = cycle;
        if (collecting && !loose_slot[burst_data[9:0]])
          case_bursts.push_back(burst_data);
      end
      if (window_valid && window_ready) begin
        if (window_data[9:0] == trace_slot)
          $display("%0d: %s", cycle, window_text(window_data));
        board.window(window_data, cycle);
        if (logging)
          window_lanes.push_back(int'(window_data[1:0]));
        windows_seen++;
        last_transfer_at = cycle;
        if (collecting && !windows_loose && !loose_slot[window_data[9:0]])
          case_windows.push_back(window_data);
      end

      if (latency_running && burst_valid) begin
        latency_running = 0;
        first_burst_cycles = int'(cycle - latency_start);
      end

      burst_stalled <= burst_valid && !burst_ready;
      window_stalled <= window_valid && !window_ready;
    end else begin
      burst_stalled <= 0;
      window_stalled <= 0;
    end
    burst_held <= burst_data;
    window_held <= window_data;

    burst_ready <= next_ready(burst_mode, burst_low_left);
    window_ready <= next_ready(window_mode, window_low_left);
    if (!burst_ready)
      burst_ready_since <= cycle + 1;
  end

  // Register ring master
  typedef struct {
    logic [1:0] op;
    logic [5:0] hop;
    logic [7:0] addr;
    logic [31:0] data;
    int tag;
  } frame_t;

  frame_t ring_queue[$];
  frame_t ring_sent[$];
  frame_t ring_frame;
  int ring_index;
  int ring_tag;
  int ring_last_byte_tag;
  bit ring_filler;
  bit ring_virus;
  int virus_frames;
  bit ring_garbage;
  bit ring_ignore;
  bit ring_watch;
  logic [7:0] ring_status[int];
  logic [31:0] ring_value[int];
  longint ring_frames_done;

  function automatic logic [7:0] frame_byte(frame_t frame, int index);
    case (index)
      0: return {frame.op, frame.hop};
      1: return frame.addr;
      2: return 8'h00;
      3: return frame.data[7:0];
      4: return frame.data[15:8];
      5: return frame.data[23:16];
      default: return frame.data[31:24];
    endcase
  endfunction

  // Background frames alternate between data patterns of opposite polarity
  function automatic frame_t filler_frame();
    frame_t frame;
    int pick;
    pick = rng.below(6);
    frame.tag = -1;
    frame.hop = 0;
    frame.data = ring_frames_done[0] ? 32'h00AAAAAA : 32'h00555555;
    case (pick)
      0: begin frame.op = RING_WRITE; frame.addr = REG_CMD_BASE; end
      1: begin frame.op = RING_WRITE; frame.addr = REG_CMD_NEXT; end
      2: begin frame.op = RING_READ; frame.addr = REG_ID; end
      3: begin frame.op = RING_READ; frame.addr = REG_STATUS; end
      4: begin frame.op = RING_READ; frame.addr = REG_COUNT0 + 8'(rng.below(8)); end
      default: begin frame.op = RING_WRITE; frame.addr = 8'h55; frame.hop = 6'h2A; end
    endcase
    return frame;
  endfunction

  // Virus frames in a fixed round: command register writes with data that inverts
  // every round, a snapshot, two reads and a frame passing on to another node. The
  // counter read comes two frames after the snapshot, outside the time in which the
  // snapshot may still be pending.
  localparam int VIRUS_TAG = -2;

  function automatic frame_t virus_frame();
    frame_t frame;
    int round;
    logic [31:0] pattern;
    round = virus_frames / 6;
    pattern = round % 2 == 0 ? 32'h55AA55AA : 32'hAA55AA55;
    frame.tag = VIRUS_TAG;
    frame.hop = 0;
    frame.data = pattern;
    case (virus_frames % 6)
      0: begin frame.op = RING_WRITE; frame.addr = REG_CMD_BASE; end
      1: begin frame.op = RING_WRITE; frame.addr = REG_CMD_NEXT; frame.data = ~pattern; end
      2: begin frame.op = RING_WRITE; frame.addr = REG_SNAP; frame.data = 32'(round % LANES); end
      3: begin frame.op = RING_READ; frame.addr = REG_CMD_BASE; frame.data = 0; end
      4: begin frame.op = RING_READ; frame.addr = REG_COUNT0 + 8'(round % 8); frame.data = 0; end
      default: begin
        frame.op = RING_WRITE;
        frame.addr = 8'h55;
        frame.hop = 6'h2A;
        frame.data = ~pattern;
      end
    endcase
    virus_frames++;
    return frame;
  endfunction

  // Status of the virus frames
  //
  // A core access returns busy while the one before it is pending. For a snapshot
  // that lasts from the edge that takes its last byte until the acknowledge has
  // passed the ring's two-stage synchronizer and been taken, at most
  // SNAP_PENDING_RING_CYCLES edges later. A status byte taken later must read done.
  localparam longint SNAP_PENDING_RING_CYCLES = 4;

  longint ring_cycle;
  longint virus_snap_end;
  int virus_core_accesses;
  int virus_busy;
  int virus_busy_allowed;

  function automatic void virus_status(frame_t sent, logic [7:0] status);
    bit core_access;
    bit may_be_busy;
    longint status_edge;
    // The node took the status byte five edges and the last byte one edge before its return
    status_edge = ring_cycle - 5;
    core_access = (sent.op == RING_WRITE && (sent.addr == REG_SNAP || sent.addr == REG_CMD_EXEC)) ||
                  (sent.op == RING_READ && sent.addr[7:3] == REG_COUNT0[7:3]);
    may_be_busy = core_access && virus_snap_end >= 0 &&
                  status_edge - virus_snap_end <= SNAP_PENDING_RING_CYCLES;
    if (sent.hop != 0)
      return;
    if (core_access)
      virus_core_accesses++;
    if (may_be_busy)
      virus_busy_allowed++;
    if (status == 8'd2 && may_be_busy) begin
      virus_busy++;
    end else if (status != 8'd0) begin
      board.fail($sformatf("virus frame op %0d to %02x returned status %0d, %0d ring cycles after the last snapshot",
                           sent.op, sent.addr, status, status_edge - virus_snap_end));
    end
    if (status == 8'd0 && sent.op == RING_WRITE && sent.addr == REG_SNAP)
      virus_snap_end = ring_cycle - 1;
  endfunction

  always @(posedge ring_clk) begin
    if (ring_garbage) begin
      ring_in_valid <= 1;
      ring_in_data <= 8'(rng.next32());
      ring_index <= 0;
    end else if (ring_index != 0) begin
      ring_in_valid <= 1;
      ring_in_data <= frame_byte(ring_frame, ring_index);
      ring_index <= ring_index == 6 ? 0 : ring_index + 1;
      if (ring_index == 6)
        ring_last_byte_tag <= ring_frame.tag;
    end else if (ring_queue.size() != 0 || ring_filler) begin
      frame_t frame;
      if (ring_queue.size() != 0)
        frame = ring_queue.pop_front();
      else if (ring_virus)
        frame = virus_frame();
      else
        frame = filler_frame();
      ring_frame <= frame;
      ring_sent.push_back(frame);
      ring_in_valid <= 1;
      ring_in_data <= frame_byte(frame, 0);
      ring_index <= 1;
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 8'(rng.next32());
    end
  end

  // Ring returns: one cycle per node, so every byte comes back on the next edge
  logic ring_in_valid_before;
  logic [7:0] ring_bytes[7];
  int ring_count;

  function automatic void ring_returned(logic [7:0] bytes[7]);
    frame_t sent;
    logic [1:0] op;
    logic [5:0] hop;
    logic [31:0] data;
    if (ring_sent.size() == 0) begin
      board.fail("ring frame returned that was never sent");
      return;
    end
    sent = ring_sent.pop_front();
    op = bytes[0][7:6];
    hop = bytes[0][5:0];
    data = {bytes[6], bytes[5], bytes[4], bytes[3]};
    if (bytes[1] != sent.addr)
      board.fail($sformatf("ring frame address %02x returned as %02x", sent.addr, bytes[1]));
    if ((sent.op == RING_READ || sent.op == RING_WRITE) && sent.hop == 0) begin
      if (op != RING_DONE || hop != 0)
        board.fail($sformatf("ring frame to this node returned with op %0d hop %0d", op, hop));
      if (sent.op == RING_WRITE && data != sent.data)
        board.fail($sformatf("ring write data %08x returned as %08x", sent.data, data));
    end else if (sent.op == RING_READ || sent.op == RING_WRITE) begin
      if (op != sent.op || hop != sent.hop - 6'd1 || bytes[2] != 0 || data != sent.data)
        board.fail($sformatf("ring frame passing on (op %0d hop %0d) changed to op %0d hop %0d status %0d data %08x",
                             sent.op, sent.hop, op, hop, bytes[2], data));
    end else begin
      if (op != sent.op || hop != sent.hop || bytes[2] != 0 || data != sent.data)
        board.fail($sformatf("ring frame with op %0d changed in passing", sent.op));
    end
    if (sent.tag == VIRUS_TAG)
      virus_status(sent, bytes[2]);
    if (sent.tag >= 0) begin
      ring_status[sent.tag] = bytes[2];
      ring_value[sent.tag] = data;
    end
    ring_frames_done++;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_watch) begin
      if (ring_out_valid)
        board.fail("ring_out_valid high while the ring is in reset");
    end else if (!ring_ignore) begin
      if (ring_out_valid !== ring_in_valid_before)
        board.fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid,
                             ring_in_valid_before));
      else if (!ring_out_valid && ring_out_data !== 8'h00)
        board.fail($sformatf("idle ring byte passed on as %02x", ring_out_data));
      if (ring_out_valid) begin
        ring_bytes[ring_count] = ring_out_data;
        if (ring_count == 6) begin
          ring_returned(ring_bytes);
          ring_count = 0;
        end else begin
          ring_count++;
        end
      end else if (ring_count != 0) begin
        board.fail("ring frame cut short");
        ring_count = 0;
      end
    end
    ring_in_valid_before <= ring_in_valid;
  end

  // Watchdogs
  longint last_progress;

  initial begin
    #1;
    last_progress = 0;
    forever begin
      @(posedge clk);
      if ((nack_valid && nack_ready) || (trim_valid && trim_ready) ||
          (burst_valid && burst_ready) || (window_valid && window_ready) || core_watch ||
          !(nack_valid || trim_valid || ring_sent.size() != 0))
        last_progress = cycle;
      if (cycle - last_progress > STUCK_CYCLES) begin
        $display("ERROR no progress for %0d cycles: nack_valid %b nack_ready %b trim_valid %b trim_ready %b burst_valid %b window_valid %b, %0d ring frames outstanding",
                 STUCK_CYCLES, nack_valid, nack_ready, trim_valid, trim_ready, burst_valid,
                 window_valid, ring_sent.size());
        if (trim_valid)
          $display("trim waiting: slot %0d first %06x count %0d", trim_data[9:0], trim_data[33:10],
                   trim_data[47:34]);
        if (nack_valid)
          $display("NACK waiting: slot %0d ack %06x first %06x count %0d next %06x", nack_data[9:0],
                   nack_data[33:10], nack_data[57:34], nack_data[71:58], nack_data[95:72]);
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        $display("ERROR watchdog: run still going after %0d cycles", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Common tasks

  task automatic cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit inputs_idle();
    return nack_queue.size() == 0 && trim_queue.size() == 0 && !nack_valid && !trim_valid;
  endfunction

  // Wait for every queued record to go in and both outputs to fall quiet
  task automatic settle(string where, int quiet = 64);
    burst_mode = READY_HIGH;
    window_mode = READY_HIGH;
    while (!inputs_idle())
      @(posedge clk);
    while (cycle - last_transfer_at < quiet || cycle - nack_last_at < quiet ||
           cycle - trim_last_at < quiet)
      @(posedge clk);
    board.settled(where);
  endtask

  task automatic ring_access(logic [1:0] op, logic [7:0] addr, logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] value,
                             input logic [5:0] hop = 0);
    frame_t frame;
    int tag;
    tag = ring_tag++;
    frame.op = op;
    frame.hop = hop;
    frame.addr = addr;
    frame.data = data;
    frame.tag = tag;
    ring_queue.push_back(frame);
    while (!ring_status.exists(tag))
      @(posedge ring_clk);
    status = ring_status[tag];
    value = ring_value[tag];
    ring_status.delete(tag);
    ring_value.delete(tag);
  endtask

  // Start a frame and return at the edge where the node takes its last byte
  task automatic ring_send_until_last_byte(logic [1:0] op, logic [7:0] addr, logic [31:0] data);
    frame_t frame;
    frame.op = op;
    frame.hop = 0;
    frame.addr = addr;
    frame.data = data;
    frame.tag = ring_tag++;
    ring_queue.push_back(frame);
    while (ring_last_byte_tag != frame.tag)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] data, logic [7:0] expect_status = 0);
    logic [7:0] status;
    logic [31:0] value;
    ring_access(RING_WRITE, addr, data, status, value);
    if (status != expect_status)
      board.fail($sformatf("ring write of %08x to %02x: status %0d, expected %0d", data, addr,
                           status, expect_status));
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value,
                           input logic [7:0] expect_status = 0);
    logic [7:0] status;
    ring_access(RING_READ, addr, 0, status, value);
    if (status != expect_status)
      board.fail($sformatf("ring read of %02x: status %0d, expected %0d", addr, status,
                           expect_status));
  endtask

  task automatic wait_core_access();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(REG_STATUS, value);
      if (!value[1])
        return;
    end
    board.fail("STATUS bit 1 still set after 200 polls");
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(REG_STATUS, value);
      if (value[0])
        return;
    end
    board.fail("STATUS bit 0 never set");
  endtask

  task automatic command(int op, int slot, logic [23:0] base = 0, logic [23:0] next_psn = 0,
                         bit goback = 0);
    ring_write(REG_CMD_BASE, {8'd0, base});
    ring_write(REG_CMD_NEXT, {8'd0, next_psn});
    if (op == 1)
      board.expect_open(slot, base, next_psn);
    ring_write(REG_CMD_EXEC, {6'd0, 2'(op), 7'd0, goback, 6'd0, 10'(slot)});
    wait_core_access();
    board.command(op, slot, base, next_psn, goback, cycle);
  endtask

  task automatic snapshot(int lane, output logic [31:0] values[8]);
    ring_write(REG_SNAP, 32'(lane));
    wait_core_access();
    for (int index = 0; index < 8; index++)
      ring_read(REG_COUNT0 + 8'(index), values[index]);
  endtask

  // Compare the counters that the bench can count exactly
  task automatic check_counters(string where);
    logic [31:0] values[8];
    int indices[5] = '{CNT_NACKS, CNT_TRIMS, CNT_BURSTS, CNT_WINDOWS, CNT_COMMANDS};
    for (int lane = 0; lane < LANES; lane++) begin
      snapshot(lane, values);
      foreach (indices[i])
        if (values[indices[i]] != board.counts[lane][indices[i]])
          board.fail($sformatf("%s: lane %0d counter %0d reads %0d, expected %0d", where, lane,
                               indices[i], values[indices[i]], board.counts[lane][indices[i]]));
    end
    $display("counters checked (%s)", where);
  endtask

  // Pulse the core reset in mid-cycle and wait for the clearing sweep
  task automatic core_reset(int low_cycles, bit wait_ready = 1, bit aligned = 1);
    if (aligned) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    rst_n = 0;
    core_ignore = 1;
    nack_queue.delete();
    trim_queue.delete();
    nack_valid = 0;
    trim_valid = 0;
    latency_running = 0;
    board.reset_core(cycle);
    @(posedge clk);
    @(posedge clk);
    #0.01;
    core_ignore = 0;
    core_watch = 1;
    cycles(low_cycles);
    #(period_ns * 0.4);
    rst_n = 1;
    core_release_at = cycle;
    if (wait_ready)
      wait_sweep();
  endtask

  task automatic wait_sweep();
    longint limit;
    limit = cycle + 400;
    while (core_watch && cycle < limit)
      @(posedge clk);
    if (core_watch) begin
      board.fail("input readies still low 400 cycles after the core reset released");
      core_watch = 0;
    end
    @(posedge clk);
    $display("core ready %0d cycles after reset release", core_ready_at - core_release_at);
  endtask

  // Pulse the ring reset and time the first frame to the edge at which the node listens
  task automatic ring_reset(int low_cycles, bit aligned = 1);
    if (aligned) begin
      @(posedge ring_clk);
      #3.0;
    end
    ring_rst_n = 0;
    ring_garbage = 1;
    ring_ignore = 1;
    ring_sent.delete();
    ring_count = 0;
    @(posedge ring_clk);
    #1.0;
    ring_watch = 1;
    repeat (low_cycles) @(posedge ring_clk);
    #3.0;
    release_ring();
  endtask

  // The node takes its first byte at the third edge after ring_rst_n rises
  task automatic release_ring();
    ring_rst_n = 1;
    @(posedge ring_clk);
    #1.0;
    ring_garbage = 0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1.0;
    ring_watch = 0;
    ring_ignore = 0;
  endtask

  task automatic start_up();
    cycles(20);
    @(posedge ring_clk);
    #3.0;
    release_ring();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    core_release_at = cycle;
    wait_sweep();
  endtask

  // Random traffic

  typedef struct {
    logic [23:0] ack;
    logic [23:0] cursor;
    bit opened;
    bit busy;
    bit goback;
  } sender_t;

  sender_t sender[SLOTS];
  int active_slots[$];
  int traffic_percent;
  int loss_percent;
  int max_count;
  bit traffic_on;

  function automatic void init_sender(int slot, logic [23:0] start);
    sender[slot].ack = start;
    sender[slot].cursor = start + 24'd16;
    sender[slot].opened = 0;
    sender[slot].busy = 0;
    sender[slot].goback = 0;
  endfunction

  // One record on a slot, kept inside the window so the order of a NACK and
  // a trim accepted on the same edge never changes the result
  function automatic void random_record(int slot);
    logic [23:0] ack;
    logic [23:0] first;
    int span;
    int count;
    if (!sender[slot].opened || rng.chance(55)) begin
      ack = sender[slot].ack;
      if (rng.chance(60))
        ack = ack + 24'(rng.below(24));
      else if (rng.chance(10))
        ack = ack - 24'(rng.below(60));
      if (ahead(ack, sender[slot].cursor))
        ack = sender[slot].cursor;
      if (ahead(ack, sender[slot].ack))
        sender[slot].ack = ack;
      sender[slot].cursor = sender[slot].cursor + 24'(rng.below(40));
      if (distance(sender[slot].cursor, sender[slot].ack) > 6000)
        sender[slot].ack = sender[slot].cursor - 24'd6000;
      span = distance(sender[slot].cursor, sender[slot].ack);
      count = 0;
      first = sender[slot].ack;
      if (rng.below(100) < loss_percent && span > 0) begin
        first = sender[slot].ack + 24'(rng.below(span));
        if (sender[slot].goback && span > 48)
          first = sender[slot].cursor - 24'(1 + rng.below(48));
        count = 1 + rng.below(max_count);
        if (distance(sender[slot].cursor, first) < count)
          count = distance(sender[slot].cursor, first);
      end
      nack_queue.push_back(nack_word(slot, ack, first, count, sender[slot].cursor));
      sender[slot].opened = 1;
    end else begin
      span = distance(sender[slot].cursor, sender[slot].ack);
      if (span <= 0)
        return;
      first = sender[slot].ack + 24'(rng.below(span));
      if (sender[slot].goback && span > 48)
        first = sender[slot].cursor - 24'(1 + rng.below(48));
      count = 1 + rng.below(8);
      if (distance(sender[slot].cursor, first) < count)
        count = distance(sender[slot].cursor, first);
      trim_queue.push_back(trim_word(slot, first, count));
    end
  endfunction

  initial begin
    traffic_on = 0;
    forever begin
      @(posedge clk);
      if (traffic_on && rng.below(100) < traffic_percent &&
          nack_queue.size() < 2 && trim_queue.size() < 2 && active_slots.size() != 0) begin
        int slot;
        slot = active_slots[rng.below(active_slots.size())];
        if (!sender[slot].busy)
          random_record(slot);
      end
    end
  end

  task automatic setup_random_slots(int count, bit with_goback);
    active_slots.delete();
    for (int i = 0; i < count; i++) begin
      int slot;
      slot = (i * 37 + 11) % 960;
      active_slots.push_back(slot);
      init_sender(slot, 24'(32'h100000 + i * 32'h10000));
    end
    // Slots that cross PSN wrap
    for (int i = 0; i < 4; i++) begin
      int slot;
      slot = 960 + i;
      active_slots.push_back(slot);
      init_sender(slot, 24'hFFFF00 + 24'(i * 16));
    end
    if (with_goback) begin
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = 968 + i;
        init_sender(slot, 24'h200000 + 24'(i * 24'h1000));
        command(1, slot, sender[slot].ack, sender[slot].cursor, 1);
        sender[slot].opened = 1;
        sender[slot].goback = 1;
        active_slots.push_back(slot);
      end
    end
  endtask

  // Open or close an idle slot of the command set while traffic flows
  task automatic random_command();
    int slot;
    bit goback;
    slot = 1000 + rng.below(8);
    foreach (nack_queue[i])
      if (nack_queue[i][9:0] == slot)
        return;
    foreach (trim_queue[i])
      if (trim_queue[i][9:0] == slot)
        return;
    if ((nack_valid && nack_data[9:0] == slot) || (trim_valid && trim_data[9:0] == slot))
      return;
    sender[slot].busy = 1;
    if (rng.chance(50)) begin
      goback = rng.chance(30);
      init_sender(slot, 24'(rng.next32()));
      sender[slot].busy = 1;
      command(1, slot, sender[slot].ack, sender[slot].cursor, goback);
      sender[slot].opened = 1;
      sender[slot].goback = goback;
    end else begin
      command(2, slot);
      init_sender(slot, 24'(rng.next32()));
    end
    sender[slot].busy = 0;
  endtask

  // Tests

  task automatic test_random(int length);
    logic [31:0] value;
    longint stop_at;
    setup_random_slots(60, 1);
    for (int slot = 1000; slot < 1008; slot++) begin
      init_sender(slot, 24'h400000);
      sender[slot].busy = 1;
      active_slots.push_back(slot);
    end
    traffic_percent = 70;
    loss_percent = 70;
    max_count = 24;
    burst_mode = READY_RANDOM;
    window_mode = READY_RANDOM;
    traffic_on = 1;
    stop_at = cycle + length;
    while (cycle < stop_at) begin
      case (rng.below(4))
        0: random_command();
        1: ring_read(REG_ID, value);
        2: begin
          logic [31:0] values[8];
          snapshot(rng.below(LANES), values);
        end
        default: cycles(50 + rng.below(200));
      endcase
      $display("cycle %0d: %0d NACKs, %0d trims, %0d bursts, %0d window updates", cycle,
               nacks_accepted, trims_accepted, bursts_seen, windows_seen);
    end
    traffic_on = 0;
    settle("random traffic");
    check_counters("random traffic");
  endtask

  // Slots spread evenly, a NACK and an adjacent trim on one slot every two cycles
  task automatic test_sustained();
    longint window_start;
    longint window_end;
    longint events_start;
    longint bursts_start;
    longint events;
    longint bursts;
    int pair;
    logic [23:0] cursor[256];
    bit feeding;
    for (int slot = 0; slot < 256; slot++)
      cursor[slot] = 24'h100000 + 24'(slot * 24'h1000);
    nack_gap = 1;
    trim_gap = 1;
    pair = 0;
    feeding = 1;
    fork
      begin
        while (feeding) begin
          @(posedge clk);
          while (nack_queue.size() < 2) begin
            int slot;
            int lost;
            int trimmed;
            logic [23:0] ack;
            slot = pair % 256;
            lost = pair % 8 == 7 ? 12 : 8;
            trimmed = pair % 8 == 7 ? 8 : 4;
            ack = pair < 256 * 8 ? 24'h100000 + 24'(slot * 24'h1000) : cursor[slot] - 24'd256;
            nack_queue.push_back(nack_word(slot, ack, cursor[slot], lost, cursor[slot] + 24'd64));
            trim_queue.push_back(trim_word(slot, cursor[slot] + 24'(lost), trimmed));
            cursor[slot] = cursor[slot] + 24'd32;
            pair++;
          end
        end
      end
      begin
        // The trim stream starts one cycle behind so the streams alternate
        trim_wait = 1;
        cycles(1500);
        window_start = cycle;
        $display("FIGURE power_window_start_ns %0.3f", $realtime);
        events_start = nacks_accepted + trims_accepted;
        bursts_start = bursts_seen;
        cycles(8000);
        window_end = cycle;
        $display("FIGURE power_window_end_ns %0.3f", $realtime);
        events = nacks_accepted + trims_accepted - events_start;
        bursts = bursts_seen - bursts_start;
        feeding = 0;
      end
    join
    $display("sustained workload: %0d events and %0d bursts in %0d cycles", events, bursts,
             window_end - window_start);
    $display("FIGURE sustained_events_per_kcycle %0d", events * 1000 / (window_end - window_start));
    $display("FIGURE sustained_bursts_per_kcycle %0d", bursts * 1000 / (window_end - window_start));
    nack_gap = 0;
    trim_gap = 0;
    settle("sustained workload");
    check_counters("sustained workload");
  endtask

  // Every lane inserting and draining back to back on two rows of opposite polarity
  //
  // Each lane takes a NACK on one of its rows 0x55 and 0xAA and a trim on the other,
  // in that order, every eight cycles, and drains both rows in the two issue slots
  // that follow. Lanes 0 and 2 take their NACKs on row 0x55, lanes 1 and 3 on row
  // 0xAA, so both streams alternate polarity from one record to the next.
  //
  // Each NACK moves its slot's base by 16 and adds a loss at a fixed offset from
  // the new base, and each drain takes 16 PSNs, so the four intervals of a NACK row
  // keep their offsets and every insert joins a pair. The offsets and loss lengths
  // of the two polarities are chosen so that most stored bits differ between them,
  // and the first record of a slot adds the losses that keep its lowest interval
  // long. A trim row is never opened, so each trim of 16 PSNs finds it drained,
  // sets a provisional base and is sent whole by the next drain, and the row's
  // pending bit rises and falls once per round.
  task automatic test_virus();
    logic [7:0] row[2] = '{8'h55, 8'hAA};
    logic [23:0] first_base[2] = '{24'h555555, 24'hAAAAAA};
    logic [23:0] loss_offset[2] = '{24'h156F, 24'h2AC0};
    int loss_length[2] = '{8, 10};
    logic [23:0] next_offset[2] = '{24'h1595, 24'h2AEA};
    logic [23:0] trim_base[2] = '{24'h554AAA, 24'hAAB555};
    int first_extra = 96;
    int nacks[LANES];
    int trims[LANES];
    int nack_lane;
    int trim_lane;
    longint start;
    longint window_cycles;
    foreach (nacks[i]) begin
      nacks[i] = 0;
      trims[i] = 0;
    end
    virus_frames = 0;
    virus_snap_end = -1;
    virus_core_accesses = 0;
    virus_busy = 0;
    virus_busy_allowed = 0;
    ring_virus = 1;
    ring_filler = 1;
    nack_lane = 0;
    trim_lane = 0;
    start = cycle;
    while (cycle - start < 4000) begin
      @(posedge clk);

      // Power is measured once the lists and queues have filled
      if (cycle - start == 500) begin
        $display("FIGURE power_window_start_ns %0.3f", $realtime);
        virus_window(1);
      end

      // Queue the NACKs
      while (nack_queue.size() < 2) begin
        int polarity;
        int slot;
        int count;
        logic [23:0] ack;
        logic [23:0] first;
        polarity = nack_lane % 2;
        slot = {row[polarity], 2'(nack_lane)};
        ack = first_base[polarity] + 24'(nacks[nack_lane] * 16);
        first = ack + loss_offset[polarity];
        count = loss_length[polarity];
        if (nacks[nack_lane] == 0) begin
          first = first - 24'(first_extra);
          count = count + first_extra;
        end
        nack_queue.push_back(nack_word(slot, ack, first, count, ack + next_offset[polarity]));
        nacks[nack_lane]++;
        nack_lane = (nack_lane + 1) % LANES;
      end

      // Queue the trims on each lane's other row
      while (trim_queue.size() < 2) begin
        int polarity;
        int slot;
        polarity = 1 - trim_lane % 2;
        slot = {row[polarity], 2'(trim_lane)};
        trim_queue.push_back(trim_word(slot, trim_base[polarity] + 24'(trims[trim_lane] * 16), 16));
        trims[trim_lane]++;
        trim_lane = (trim_lane + 1) % LANES;
      end

      if ((cycle - start) % 1000 == 0)
        $display("cycle %0d: %0d NACKs, %0d trims, %0d bursts, %0d window updates, %0d ring frames",
                 cycle, nacks_accepted, trims_accepted, bursts_seen, windows_seen, ring_frames_done);
    end
    $display("FIGURE power_window_end_ns %0.3f", $realtime);
    window_cycles = cycle - start - 500;
    virus_window(0);
    ring_filler = 0;
    ring_virus = 0;
    settle("power virus");
    wait_core_access();
    check_counters("power virus");
    $display("virus ring: %0d core accesses, %0d busy, %0d within %0d ring cycles of a snapshot",
             virus_core_accesses, virus_busy, virus_busy_allowed, SNAP_PENDING_RING_CYCLES);
    if (virus_core_accesses == 0)
      board.fail("no virus core access returned");
    check_virus_rows();
    check_virus_sram(window_cycles);
  endtask

  // Start or stop the window's counts a quarter period after the edge, so that
  // the SRAM models count exactly the edges that the window holds
  task automatic virus_window(bit on);
    virus_watch = on;
    if (on) begin
      fakeram_access::enabled.delete();
      fakeram_access::same_row.delete();
    end
    fork
      begin
        #(period_ns / 4.0);
        fakeram_access::counting = on;
      end
    join_none
  endtask

  // Every SRAM is enabled on every edge of the window, and no read repeats the row before it
  task automatic check_virus_sram(longint window_cycles);
    int found[string];
    string failures[$];
    foreach (fakeram_access::enabled[name]) begin
      string kind;
      string label;
      int lane;
      real share;
      kind = name.substr(0, name.len() > 5 && name[4] == " " ? 3 : 4);
      lane = lane_of(name);
      label = $sformatf("%s%0d", kind, lane);
      if (!(kind == "list" || kind == "state") || lane < 0 || found.exists(label)) begin
        failures.push_back($sformatf("cannot name the SRAM %s", name));
        continue;
      end
      found[label] = 1;
      share = 100.0 * real'(fakeram_access::enabled[name]) / real'(window_cycles);
      $display("FIGURE virus_sram_access_pct_%s %0.2f", label, share);
      $display("%s: enabled on %0d of %0d edges, %0d reads of the row read before", label,
               fakeram_access::enabled[name], window_cycles,
               fakeram_access::same_row.exists(name) ? fakeram_access::same_row[name] : 0);
      if (fakeram_access::enabled[name] < window_cycles)
        failures.push_back($sformatf("SRAM %s enabled on %0.2f%% of the virus window's edges, below 100%%",
                                     label, share));
      if (fakeram_access::same_row.exists(name) && fakeram_access::same_row[name] != 0)
        failures.push_back($sformatf("SRAM %s read the same row twice in a row %0d times in the virus window",
                                     label, fakeram_access::same_row[name]));
    end
    if (found.num() != 2 * LANES)
      failures.push_back($sformatf("%0d SRAMs counted in the virus window, expected %0d", found.num(),
                                   2 * LANES));
    foreach (failures[i])
      board.fail(failures[i]);
    if (failures.size() != 0)
      $error("%0d SRAM checks of the virus window failed", failures.size());
  endtask

  // Each lane's bursts alternate between its two rows
  function automatic void check_virus_rows();
    $display("virus bursts: %0d in the window, %0d from the row of the lane's burst before",
             virus_bursts, virus_row_repeats);
    if (virus_bursts == 0 || virus_row_repeats != 0)
      board.fail($sformatf("%0d of %0d virus bursts came from the row of their lane's burst before",
                           virus_row_repeats, virus_bursts));
  endfunction

  // The lane number in an SRAM's instance name, in the RTL and in netlists
  function automatic int lane_of(string name);
    for (int i = 0; i + 6 < name.len(); i++)
      if (name.substr(i, i + 4) == "lane[" && name[i + 5] >= "0" && name[i + 5] <= "3" &&
          name[i + 6] == "]")
        return name[i + 5] - "0";
    return -1;
  endfunction
  // Both streams offered every cycle on random slots, outputs always ready
  task automatic test_saturate();
    longint events_start;
    setup_random_slots(240, 0);
    traffic_percent = 100;
    loss_percent = 80;
    max_count = 16;
    traffic_on = 1;
    cycles(1000);
    events_start = nacks_accepted + trims_accepted;
    cycles(4000);
    $display("saturation: %0d events and %0d bursts in 4000 cycles",
             nacks_accepted + trims_accepted - events_start, bursts_seen);
    traffic_on = 0;
    settle("saturation");
    check_counters("saturation");

    for (int lane = 0; lane < LANES; lane++) begin
      check_queue_rate(lane);
      check_drain_rate(lane, 256, 2, 1, 16);
      check_drain_rate(lane, 12, 2, 17, 32);
      check_drain_spacing(lane);
      check_search_fairness(lane);
    end
    check_counters("lane drains");
  endtask

  // Lane throughput and drain search

  function automatic logic [23:0] moved_base(int slot);
    return board.base[slot] + 24'h1000;
  endfunction

  task automatic wait_inputs();
    while (!inputs_idle())
      @(posedge clk);
  endtask

  // With no drain waiting, every issue slot of a lane takes a queue operation.
  // A lane issues once every two cycles, so the bound is 0.5 records a cycle
  // less an allowance for the lane queue filling at the start.
  task automatic check_queue_rate(int lane);
    logic [23:0] ack[64];
    longint count_start;
    longint first_at;
    real rate;
    for (int row = 0; row < 64; row++) begin
      ack[row] = moved_base(row * 4 + lane);
      nack_queue.push_back(nack_word(row * 4 + lane, ack[row], ack[row], 0, ack[row] + 24'd64));
    end
    settle($sformatf("lane %0d opened", lane));

    count_start = nacks_accepted;
    for (int i = 0; i < 400; i++)
      nack_queue.push_back(nack_word((i % 64) * 4 + lane, ack[i % 64], ack[i % 64], 0,
                                     ack[i % 64] + 24'd64));
    while (nacks_accepted == count_start)
      @(posedge clk);
    first_at = nack_last_at;
    wait_inputs();
    rate = real'(nacks_accepted - count_start - 1) / real'(nack_last_at - first_at);
    $display("lane %0d: 400 ACK-only NACKs at %0.3f a cycle", lane, rate);
    if (rate < 0.45)
      board.fail($sformatf("lane %0d takes %0.3f queue operations a cycle with no drain waiting, expected 0.5",
                           lane, rate));
    settle($sformatf("lane %0d ACK-only NACKs", lane));
  endtask

  // Rows of one lane loaded behind a stalled burst stream, then drained with
  // burst_ready high. With only drains waiting every issue slot is a drain, so
  // bursts leave at 0.5 a cycle, and each one comes from the next pending row.
  task automatic check_drain_rate(int lane, int rows, int intervals, int count_low, int count_high);
    int total;
    int last;
    real rate;
    burst_mode = READY_LOW;
    total = 0;
    for (int row = 0; row < rows; row++) begin
      int slot;
      logic [23:0] ack;
      slot = ((row * 256 / rows) % 256) * 4 + lane;
      ack = moved_base(slot);
      for (int k = 0; k < intervals; k++) begin
        int count;
        count = count_low + rng.below(count_high - count_low + 1);
        total += (count + 15) / 16;
        nack_queue.push_back(nack_word(slot, ack, ack + 24'(8 + 48 * k), count,
                                       ack + 24'(48 * intervals + 64)));
      end
    end
    wait_inputs();
    cycles(40);

    order_at.delete();
    order_seen = 0;
    order_lane = lane;
    burst_mode = READY_HIGH;
    while (order_at.size() < total && cycle - last_transfer_at < 200)
      @(posedge clk);
    order_lane = -1;
    last = order_at.size() - 1;
    if (last < 8) begin
      board.fail($sformatf("lane %0d sent %0d bursts of %0d", lane, last + 1, total));
    end else begin
      rate = real'(last - 8) / real'(order_at[last] - order_at[8]);
      $display("lane %0d: %0d rows, %0d bursts at %0.3f a cycle", lane, rows, total, rate);
      if (rate < 0.45)
        board.fail($sformatf("lane %0d drains %0.3f bursts a cycle with only drains waiting, expected 0.5",
                             lane, rate));
    end
    settle($sformatf("lane %0d drain rate", lane));
  endtask

  // A drained row stays masked until its pending bit is written, so one row
  // with two bursts never takes two issue slots in a row (four cycles apart).
  task automatic check_drain_spacing(int lane);
    int closest;
    closest = 1000;
    for (int row = 0; row < 256; row++) begin
      int slot;
      logic [23:0] ack;
      longint seen_before;
      longint first_at;
      longint limit;
      slot = row * 4 + lane;
      ack = moved_base(slot);
      seen_before = slot_bursts[slot];
      nack_queue.push_back(nack_word(slot, ack, ack + 24'd4, 17 + rng.below(16), ack + 24'd64));
      limit = cycle + 300;
      while (slot_bursts[slot] < seen_before + 1 && cycle < limit)
        @(posedge clk);
      first_at = slot_burst_at[slot];
      while (slot_bursts[slot] < seen_before + 2 && cycle < limit)
        @(posedge clk);
      if (slot_bursts[slot] < seen_before + 2) begin
        board.fail($sformatf("slot %0d: two bursts expected, %0d seen", slot, slot_bursts[slot] - seen_before));
      end else begin
        if (slot_burst_at[slot] - first_at < closest)
          closest = int'(slot_burst_at[slot] - first_at);
        if (slot_burst_at[slot] - first_at < 4)
          board.fail($sformatf("slot %0d: second burst %0d cycles after the first, the row was drained twice in a row",
                               slot, slot_burst_at[slot] - first_at));
      end
    end
    $display("lane %0d: bursts of a lone row at least %0d cycles apart", lane, closest);
  endtask

  // A go-back walk on one row must not hold back a single loss on a lower or a
  // higher row. The search serves both pending rows in turn, so the walk sends
  // at most the bursts already queued and in flight before the single loss.
  task automatic check_search_fairness(int lane);
    int walk;
    logic [23:0] walk_base;
    int rows[2] = '{37, 163};
    walk = 100 * 4 + lane;
    walk_base = moved_base(walk);
    command(1, walk, walk_base, walk_base + 24'd1600, 1);
    nack_queue.push_back(nack_word(walk, walk_base, walk_base, 1, walk_base + 24'd1600));
    foreach (rows[i]) begin
      int slot;
      logic [23:0] ack;
      longint walk_before;
      longint seen_before;
      longint walked;
      slot = rows[i] * 4 + lane;
      ack = moved_base(slot);
      while (slot_bursts[walk] < 20 * (i + 1))
        @(posedge clk);
      seen_before = slot_bursts[slot];
      nack_queue.push_back(nack_word(slot, ack, ack + 24'd2, 3, ack + 24'd64));
      wait_inputs();
      walk_before = slot_bursts[walk];
      while (slot_bursts[slot] == seen_before && slot_bursts[walk] < 100)
        @(posedge clk);
      walked = slot_bursts[walk] - walk_before;
      $display("lane %0d: row %0d drained after %0d walk bursts", lane, rows[i], walked);
      if (slot_bursts[slot] == seen_before || walked > 6)
        board.fail($sformatf("lane %0d: row %0d waited %0d walk bursts on row 100", lane, rows[i],
                             walked));
    end
    settle($sformatf("lane %0d walk", lane));
  endtask

  // Output arbiter: with every listed lane always waiting, no lane is served
  // twice before each of the others
  function automatic void check_rotation(string stream, int lanes[$], int group);
    for (int i = 8; i + group <= lanes.size(); i++) begin
      int used;
      used = 0;
      for (int k = 0; k < group; k++) begin
        if (used[lanes[i + k]]) begin
          board.fail($sformatf("%s stream served lane %0d twice within %0d records while %0d lanes waited",
                               stream, lanes[i + k], group, group));
          return;
        end
        used[lanes[i + k]] = 1;
      end
    end
  endfunction

  task automatic check_output_rotation(int lane_set[$]);
    logic [23:0] ack[4];
    int slots[4];
    int step;
    foreach (lane_set[i]) begin
      slots[i] = 200 * 4 + lane_set[i];
      ack[i] = moved_base(slots[i]);
    end

    $display("burst stream rotation over lanes %p", lane_set);
    burst_mode = READY_PULSE;
    foreach (lane_set[i])
      nack_queue.push_back(nack_word(slots[i], ack[i], ack[i], 16000, ack[i] + 24'd16000));
    burst_lanes.delete();
    logging = 1;
    while (burst_lanes.size() < 48)
      @(posedge clk);
    logging = 0;
    check_rotation("burst", burst_lanes, lane_set.size());
    foreach (lane_set[i])
      nack_queue.push_back(nack_word(slots[i], ack[i] + 24'd16000, 24'd0, 0, ack[i] + 24'd16000));
    settle("burst rotation");

    $display("window stream rotation over lanes %p", lane_set);
    window_mode = READY_PULSE;
    window_lanes.delete();
    logging = 1;
    step = 0;
    while (window_lanes.size() < 48) begin
      @(posedge clk);
      if (nack_queue.size() < 2) begin
        int i;
        i = step % lane_set.size();
        ack[i] = ack[i] + 24'd16001;
        nack_queue.push_back(nack_word(slots[i] + 4 * (step % 3), ack[i], 24'd0, 0,
                                       ack[i] + 24'd64));
        step++;
      end
    end
    logging = 0;
    check_rotation("window", window_lanes, lane_set.size());
    settle("window rotation");
  endtask

  // Long stalls of each output under load
  task automatic test_stall();
    longint count_before;
    check_output_rotation('{0, 1});
    check_output_rotation('{1, 2});
    check_output_rotation('{2, 3});
    check_output_rotation('{3, 0});
    check_output_rotation('{0, 1, 2, 3});
    burst_mode = READY_HIGH;
    window_mode = READY_HIGH;
    setup_random_slots(60, 1);
    traffic_percent = 50;
    loss_percent = 70;
    max_count = 20;
    traffic_on = 1;
    cycles(500);

    $display("burst_ready low for 600 cycles");
    burst_mode = READY_LOW;
    cycles(200);
    count_before = windows_seen;
    command(1, 1001, 24'h3000, 24'h3100, 0);
    cycles(400);
    if (windows_seen - count_before < 20)
      board.fail($sformatf("only %0d window updates while bursts were stalled",
                           windows_seen - count_before));
    burst_mode = READY_HIGH;
    cycles(800);

    $display("window_ready low for 600 cycles");
    window_mode = READY_LOW;
    cycles(200);
    count_before = bursts_seen;
    command(2, 1001);
    cycles(400);
    if (bursts_seen - count_before < 20)
      board.fail($sformatf("only %0d bursts while window updates were stalled",
                           bursts_seen - count_before));
    window_mode = READY_HIGH;
    cycles(800);

    $display("both outputs low for 500 cycles");
    burst_mode = READY_LOW;
    window_mode = READY_LOW;
    cycles(500);
    burst_mode = READY_HIGH;
    window_mode = READY_HIGH;
    traffic_on = 0;
    settle("output stalls");
    check_counters("output stalls");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] status;

    ring_read(REG_ID, value);
    if (value != 32'h51525458)
      board.fail($sformatf("ID reads %08x", value));
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'b01)
      board.fail($sformatf("STATUS reads %08x when idle and ready", value));

    $display("ring registers and status 3");
    ring_write(REG_CMD_BASE, 32'h00ABCDEF);
    ring_write(REG_CMD_NEXT, 32'h00123456);
    ring_read(REG_CMD_BASE, value);
    if (value[23:0] != 24'hABCDEF)
      board.fail($sformatf("CMD_BASE reads %08x", value));
    ring_read(REG_CMD_NEXT, value);
    if (value[23:0] != 24'h123456)
      board.fail($sformatf("CMD_NEXT reads %08x", value));
    ring_write(REG_ID, 32'h1, 3);
    ring_write(REG_STATUS, 32'h1, 3);
    ring_write(REG_COUNT0 + 8'd3, 32'h1, 3);
    ring_read(8'h02, value, 3);
    ring_read(8'h18, value, 3);
    ring_read(8'hFF, value, 3);

    $display("frames for other nodes");
    ring_access(RING_READ, REG_ID, 32'hCAFE0001, status, value, 6'd3);
    ring_access(RING_WRITE, REG_CMD_BASE, 32'h00000007, status, value, 6'd1);
    ring_read(REG_CMD_BASE, value);
    if (value[23:0] != 24'hABCDEF)
      board.fail("a write meant for another node changed CMD_BASE");
    ring_access(RING_DONE, REG_CMD_BASE, 32'h12345678, status, value, 6'd0);
    ring_access(RING_EMPTY, REG_CMD_BASE, 32'h0, status, value, 6'd5);

    $display("open, traffic, close");
    command(1, 40, 24'h300, 24'h400, 0);
    nack_queue.push_back(nack_word(40, 24'h300, 24'h310, 3, 24'h400));
    settle("selective slot opened by command");
    command(2, 40);
    nack_queue.push_back(nack_word(40, 24'h50, 24'h60, 1, 24'h70));
    settle("slot closed by command");
    command(1, 41, 24'h1000, 24'h1040, 1);
    nack_queue.push_back(nack_word(41, 24'h1000, 24'h1010, 1, 24'h1040));
    trim_queue.push_back(trim_word(45, 24'h2000, 2));
    settle("go-back slot opened by command");
    check_counters("commands");

    $display("status 2 while the core clock is held");
    ring_write(REG_CMD_BASE, 32'h00000200);
    ring_write(REG_CMD_NEXT, 32'h00000280);
    clk_paused = 1;
    board.expect_open(42, 24'h000200, 24'h000280);
    ring_write(REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd42});
    ring_read(REG_STATUS, value);
    if (!value[1])
      board.fail("STATUS bit 1 clear while a command waits for the core");
    ring_write(REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd43}, 2);
    ring_write(REG_SNAP, 32'd0, 2);
    ring_read(REG_COUNT0, value, 2);
    clk_paused = 0;
    wait_core_access();
    board.command(1, 42, 24'h000200, 24'h000280, 0, cycle);
    ring_write(REG_CMD_BASE, 32'h0);
    check_counters("busy accesses");

    $display("snapshot values stay until the next snapshot");
    begin
      logic [31:0] values[8];
      snapshot(1, values);
      nack_queue.push_back(nack_word(45, 24'h2010, 24'h2020, 2, 24'h2040));
      settle("after snapshot");
      ring_read(REG_COUNT0 + CNT_NACKS, value);
      if (value != values[CNT_NACKS])
        board.fail("COUNT0 changed without a snapshot");
    end
    check_counters("ring");
  endtask

  // Model-driven cases
  logic [127:0] case_stim[CASE_WORDS];
  logic [127:0] case_expect[CASE_WORDS];
  int expect_pointer;

  task automatic compare_case(int case_number, int burst_count, int window_count,
                              bit windows_ordered = 0);
    logic [63:0] wanted_bursts[$];
    logic [47:0] wanted_windows[$];
    repeat (burst_count) begin
      wanted_bursts.push_back(case_expect[expect_pointer][63:0]);
      if (case_expect[expect_pointer][127:120] != 8'h01)
        board.fail($sformatf("case %0d: expected-burst entry out of step", case_number));
      expect_pointer++;
    end
    repeat (window_count) begin
      wanted_windows.push_back(case_expect[expect_pointer][47:0]);
      if (case_expect[expect_pointer][127:120] != 8'h02)
        board.fail($sformatf("case %0d: expected-window entry out of step", case_number));
      expect_pointer++;
    end

    // Per-slot order is fixed; across slots the lanes may interleave
    foreach (case_bursts[i]) begin
      int found;
      found = -1;
      foreach (wanted_bursts[j])
        if (wanted_bursts[j][9:0] == case_bursts[i][9:0]) begin
          found = j;
          break;
        end
      if (found < 0) begin
        board.fail($sformatf("case %0d: unexpected %s", case_number, burst_text(case_bursts[i])));
      end else begin
        if (wanted_bursts[found] != case_bursts[i])
          board.fail($sformatf("case %0d: got %s, expected %s", case_number,
                               burst_text(case_bursts[i]), burst_text(wanted_bursts[found])));
        wanted_bursts.delete(found);
      end
    end
    foreach (wanted_bursts[j])
      board.fail($sformatf("case %0d: missing %s", case_number, burst_text(wanted_bursts[j])));

    // Updates of a single lane leave in issue order
    if (windows_ordered) begin
      foreach (case_windows[i]) begin
        if (i >= wanted_windows.size())
          break;
        if (case_windows[i] != wanted_windows[i]) begin
          board.fail($sformatf("case %0d: window update %0d is %s, expected %s", case_number, i,
                               window_text(case_windows[i]), window_text(wanted_windows[i])));
          break;
        end
      end
    end

    foreach (case_windows[i]) begin
      int found;
      found = -1;
      foreach (wanted_windows[j])
        if (wanted_windows[j][9:0] == case_windows[i][9:0]) begin
          found = j;
          break;
        end
      if (found < 0) begin
        board.fail($sformatf("case %0d: unexpected %s", case_number,
                             window_text(case_windows[i])));
      end else begin
        if (wanted_windows[found] != case_windows[i])
          board.fail($sformatf("case %0d: got %s, expected %s", case_number,
                               window_text(case_windows[i]), window_text(wanted_windows[found])));
        wanted_windows.delete(found);
      end
    end
    foreach (wanted_windows[j])
      board.fail($sformatf("case %0d: missing %s", case_number, window_text(wanted_windows[j])));

    case_bursts.delete();
    case_windows.delete();
  endtask

  task automatic run_cases(string stim_file, string expect_file);
    int pointer;
    int case_number;
    bit done;
    foreach (case_stim[i]) begin
      case_stim[i] = 0;
      case_expect[i] = 0;
    end
    $readmemh(stim_file, case_stim);
    $readmemh(expect_file, case_expect);
    if (case_stim[0][127:120] == 8'h00)
      board.fail($sformatf("no cases read from %s", stim_file));
    pointer = 0;
    expect_pointer = 0;
    case_number = 0;
    collecting = 1;
    done = 0;
    while (!done) begin
      logic [127:0] word;
      word = case_stim[pointer];
      pointer++;
      case (word[127:120])
        // Keep file order across the two streams
        8'h01: begin
          while (trim_queue.size() != 0 || trim_valid)
            @(posedge clk);
          nack_queue.push_back(word[95:0]);
        end
        8'h02: begin
          while (nack_queue.size() != 0 || nack_valid)
            @(posedge clk);
          trim_queue.push_back(word[47:0]);
        end
        8'h03: command(1, int'(word[9:0]), word[47:24], word[71:48], word[16]);
        8'h04: command(2, int'(word[9:0]));

        // Take the lane's burst credits with a long filler list
        8'h05: begin
          burst_mode = READY_LOW;
          loose_slot[word[9:0]] = 1;
          nack_queue.push_back(nack_word(int'(word[9:0]), word[33:10], word[33:10], 16000,
                                         word[33:10] + 24'd16000));
          while (!inputs_idle())
            @(posedge clk);
          cycles(150);
        end
        8'h06: begin
          nack_queue.push_back(nack_word(int'(word[9:0]), word[33:10] + 24'd16000, 24'd0, 0,
                                         word[33:10] + 24'd16000));
          while (!inputs_idle())
            @(posedge clk);
          cycles(30);
          burst_mode = READY_HIGH;
        end

        8'h07: begin
          settle($sformatf("case %0d", case_number));
          compare_case(case_number, int'(word[15:0]), int'(word[31:16]), word[32]);
          windows_loose = 0;
        end
        8'h08: begin
          logic [31:0] values[8];
          int lane;
          lane = int'(word[1:0]);
          snapshot(lane, values);
          for (int index = 0; index < 8; index++) begin
            logic [127:0] wanted;
            wanted = case_expect[expect_pointer];
            expect_pointer++;
            if (wanted[127:120] != 8'h03 || int'(wanted[39:32]) != index)
              board.fail($sformatf("case %0d: expected-counter entry out of step", case_number));
            if (word[8 + index] && values[index] != wanted[31:0])
              board.fail($sformatf("case %0d: lane %0d counter %0d reads %0d, expected %0d",
                                   case_number, lane, index, values[index], wanted[31:0]));
          end
        end
        8'h09: begin
          core_reset(10);
          wait_core_ready();
          foreach (loose_slot[i])
            loose_slot[i] = 0;
        end
        8'h0A: begin
          // Let the lane issue every queued record before the window stream moves
          if (word[2]) begin
            while (!inputs_idle())
              @(posedge clk);
            cycles(60);
          end
          window_mode = word[0] ? READY_HIGH : READY_LOW;
          if (word[1])
            windows_loose = 1;
        end
        8'h0B: begin
          case_number = int'(word[15:0]);
          $display("case %0d", case_number);
        end
        8'h0C: latency_armed = 1;
        8'h00: done = 1;
        default: begin
          board.fail($sformatf("unknown case operation %02x at entry %0d", word[127:120], pointer - 1));
          done = 1;
        end
      endcase
    end
    collecting = 0;
    if (first_burst_cycles >= 0) begin
      $display("first burst after %0d cycles", first_burst_cycles);
      if (first_burst_cycles > 16)
        board.fail($sformatf("first burst after %0d cycles, budget 16", first_burst_cycles));
    end else if (latency_armed || latency_running) begin
      board.fail("first-burst latency was never measured");
    end
  endtask

  // One NACK at a time to idle connections on every lane, the worst case reported
  task automatic test_first_burst();
    int worst;
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      int slot;
      logic [23:0] base;
      slot = 100 + i * 5;
      base = 24'h200000 + 24'(i * 24'h10000);
      first_burst_cycles = -1;
      latency_armed = 1;
      nack_queue.push_back(nack_word(slot, base, base + 24'd4, 1 + i, base + 24'd40));
      settle("first burst");
      $display("slot %0d: first burst after %0d cycles", slot, first_burst_cycles);
      if (first_burst_cycles < 0)
        board.fail($sformatf("no burst for the NACK to idle slot %0d", slot));
      else if (first_burst_cycles > worst)
        worst = first_burst_cycles;
    end
    $display("FIGURE first_burst_cycles %0d", worst);
    if (worst > 16)
      board.fail($sformatf("first burst after %0d cycles, budget 16", worst));
  endtask

  task automatic test_directed();
    run_cases("tests/cases/directed_stim.hex", "tests/cases/directed_expect.hex");
    check_counters("directed cases");
  endtask

  // Core reset in mid-traffic with one command completed, so both toggles are 1
  task automatic test_core_reset();
    logic [31:0] value;
    setup_random_slots(40, 0);
    traffic_percent = 60;
    loss_percent = 70;
    max_count = 20;
    burst_mode = READY_RANDOM;
    command(1, 9, 24'd1000, 24'd2000, 1);
    nack_queue.push_back(nack_word(9, 24'd1000, 24'd1500, 1, 24'd2000));
    traffic_on = 1;
    cycles(700);

    $display("core reset in mid-traffic");
    traffic_on = 0;
    ring_write(REG_CMD_BASE, 32'd700);

    // Core accesses during the reset and the sweep complete with status 1 and do nothing
    fork
      core_reset(150, 0);
      begin
        repeat (2) @(posedge ring_clk);
        ring_write(REG_SNAP, 32'd1, 1);
        ring_read(REG_COUNT0, value, 1);
      end
    join
    foreach (sender[i])
      sender[i].opened = 0;
    nack_queue.push_back(nack_word(16, 24'd16777000, 24'd16777000, 1, 24'd16777100));
    trim_queue.push_back(trim_word(21, 24'd5000, 2));
    burst_mode = READY_HIGH;
    ring_write(REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b1, 6'd0, 10'd801}, 1);
    ring_read(REG_STATUS, value);
    if (value[0])
      board.fail("STATUS bit 0 set during the clearing sweep");
    wait_sweep();
    if (nack_last_at != core_ready_at || trim_last_at != core_ready_at)
      board.fail("records offered through the reset were not taken on the first ready cycle");
    wait_core_ready();
    command(1, 13, 24'd300, 24'd400, 0);
    settle("first records after the core reset");
    nack_queue.push_back(nack_word(9, 24'd500, 24'd600, 2, 24'd700));
    nack_queue.push_back(nack_word(801, 24'd20, 24'd30, 1, 24'd40));
    settle("slots 9 and 801 after the core reset");
    check_counters("after the core reset");

    $display("core reset with a command in flight");
    ring_send_until_last_byte(RING_WRITE, REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd25});
    #1.0;
    core_reset(12, 0, 0);
    foreach (sender[i])
      sender[i].opened = 0;
    wait_sweep();
    wait_core_ready();
    ring_read(REG_STATUS, value);
    if (value[1])
      board.fail("STATUS bit 1 still set after the core reset");
    nack_queue.push_back(nack_word(25, 24'd900, 24'd950, 3, 24'd1000));
    settle("slot 25 after the dropped command");
    check_counters("after the second core reset");

    traffic_on = 1;
    cycles(1000);
    traffic_on = 0;
    settle("traffic after the core resets");
    check_counters("traffic after the core resets");
  endtask

  // Ring reset in mid-traffic with the core left running
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] values[8];
    longint nacks_before;
    int commands_before;
    setup_random_slots(40, 0);
    traffic_percent = 60;
    loss_percent = 70;
    max_count = 20;
    command(1, 9, 24'd1000, 24'd2000, 1);
    nack_queue.push_back(nack_word(9, 24'd1000, 24'd1100, 1, 24'd2000));
    ring_write(REG_CMD_BASE, 32'h123456);
    snapshot(0, values);
    traffic_on = 1;
    ring_filler = 1;
    cycles(300);

    $display("ring reset in mid-traffic");
    nacks_before = nacks_accepted;
    ring_filler = 0;
    ring_reset(4);
    ring_read(REG_CMD_BASE, value);
    if (value != 0)
      board.fail($sformatf("CMD_BASE reads %08x after the ring reset", value));
    ring_read(REG_COUNT0, value);
    if (value != 0)
      board.fail($sformatf("COUNT0 reads %08x after the ring reset", value));
    if (nacks_accepted == nacks_before)
      board.fail("no NACK accepted while the ring was in reset");
    cycles(500);
    traffic_on = 0;
    settle("ring reset with both toggles 1");
    check_counters("after the ring reset");

    $display("ring reset with a command in flight");
    commands_before = board.counts[1][CNT_COMMANDS];
    ring_write(REG_CMD_BASE, 32'd5000);
    ring_write(REG_CMD_NEXT, 32'd5100);
    board.expect_open(29, 24'd5000, 24'd5100);
    ring_send_until_last_byte(RING_WRITE, REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd29});
    #1.0;
    ring_reset(3, 0);
    ring_read(REG_STATUS, value);
    if (value[1])
      board.fail("STATUS bit 1 still set after the ring reset");
    snapshot(1, values);
    if (values[CNT_COMMANDS] == commands_before + 1) begin
      $display("the command in flight was applied before the reset");
      board.command(1, 29, 24'd5000, 24'd5100, 0, cycle);
    end else if (values[CNT_COMMANDS] != commands_before) begin
      board.fail($sformatf("%0d commands applied for one in flight",
                           values[CNT_COMMANDS] - commands_before));
    end
    ring_filler = 1;
    traffic_on = 1;
    cycles(800);
    traffic_on = 0;
    ring_filler = 0;
    settle("traffic after the ring resets");
    check_counters("traffic after the ring resets");
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_slot=%d", trace_slot))
      trace_slot = -1;
    board = new();
    board.trace_slot = trace_slot;
    rng = new(longint'(seed));

    rst_n = 1;
    ring_rst_n = 1;
    nack_valid = 0;
    nack_data = 0;
    trim_valid = 0;
    trim_data = 0;
    burst_ready = 0;
    window_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    cycle = 0;
    core_ignore = 1;
    core_watch = 0;
    core_release_at = 0;
    core_ready_at = 0;
    nack_gap = 0;
    trim_gap = 0;
    nack_wait = 0;
    trim_wait = 0;
    nacks_accepted = 0;
    trims_accepted = 0;
    nack_last_at = 0;
    trim_last_at = 0;
    latency_armed = 0;
    latency_running = 0;
    latency_start = 0;
    first_burst_cycles = -1;
    burst_mode = READY_HIGH;
    window_mode = READY_HIGH;
    burst_low_left = 0;
    window_low_left = 0;
    burst_ready_since = 0;
    burst_stalled = 0;
    window_stalled = 0;
    burst_held = 0;
    window_held = 0;
    bursts_seen = 0;
    windows_seen = 0;
    last_transfer_at = 0;
    collecting = 0;
    windows_loose = 0;
    foreach (loose_slot[i])
      loose_slot[i] = 0;
    ring_index = 0;
    ring_tag = 0;
    ring_last_byte_tag = -1;
    ring_filler = 0;
    ring_virus = 0;
    virus_frames = 0;
    ring_cycle = 0;
    virus_watch = 0;
    virus_bursts = 0;
    virus_row_repeats = 0;
    foreach (virus_last_row[i])
      virus_last_row[i] = -1;
    ring_garbage = 1;
    ring_ignore = 1;
    ring_watch = 0;
    ring_frames_done = 0;
    logging = 0;
    order_lane = -1;
    order_seen = 0;
    order_previous = 0;
    foreach (slot_bursts[i]) begin
      slot_bursts[i] = 0;
      slot_burst_at[i] = 0;
    end
    ring_in_valid_before = 0;
    ring_count = 0;
    traffic_percent = 0;
    loss_percent = 0;
    max_count = 1;
    foreach (sender[i])
      init_sender(i, 0);

    // Lower both resets after time 0, before the first clock edge. A reset
    // that is already low at time 0 makes no falling edge, so the reset
    // synchronizers would keep their start values until the first clock edge.
    #(period_ns / 4.0);
    rst_n = 0;
    ring_rst_n = 0;

    // The reset acts at the first edge, so watching starts at the second
    @(posedge clk);
    @(posedge clk);
    core_ignore = 0;
    core_watch = 1;

    // Watch the ring output from its second edge in reset, for the same reason
    fork
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #1.0;
        if (!ring_rst_n)
          ring_watch = 1;
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "ring") begin
      // A core access before the first sweep ends
      cycles(10);
      @(posedge ring_clk);
      #3.0;
      release_ring();
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1;
      core_release_at = cycle;
      ring_write(REG_CMD_EXEC, {6'd0, 2'd1, 7'd0, 1'b0, 6'd0, 10'd3}, 1);
      wait_sweep();
      wait_core_ready();
    end else begin
      start_up();
    end

    case (test_name)
      "directed": test_directed();
      "ring": test_ring();
      "random": test_random(30000);
      "first_burst": test_first_burst();
      "sustained_workload": test_sustained();
      "virus": test_virus();
      "saturate": test_saturate();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d cycles, %0d NACKs, %0d trims, %0d bursts, %0d window updates, %0d ring frames",
             cycle, nacks_accepted, trims_accepted, bursts_seen, windows_seen, ring_frames_done);
    if (board.errors != 0) begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
