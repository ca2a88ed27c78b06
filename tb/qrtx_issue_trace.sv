// Issue-order trace of one slot, for scripts/trace_slot.py
//
// Prints every operation that a lane issues on the traced slot, with the row
// and state that its read cycle sees, and the row and state that its update
// writes. It reaches inside the lanes, so it is compiled beside the bench
// only by the trace script, never by sign-off.

`timescale 1ns/1ps

module qrtx_issue_trace;

  int slot;
  bit enabled;

  initial begin
    enabled = $value$plusargs("issue_trace=%d", slot);
    if (enabled)
      $display("ISSUE-TRACE slot %0d", slot);
  end

`define QRTX_TRACE_LANE(N) \
  always @(posedge quilotoa_rtx_tb.clk) begin : g_trace_``N \
    automatic logic [9:0] at_issue; \
    automatic logic [9:0] at_update; \
    at_issue = {quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_slot, 2'(N)}; \
    at_update = {quilotoa_rtx_tb.dut.g_lane[N].u_lane.upd_slot, 2'(N)}; \
    if (enabled && quilotoa_rtx_tb.dut.g_lane[N].u_lane.read_turn && \
        quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_valid && int'(at_issue) == slot) \
      $display("ISSUE %0d %s ack %06x first %06x last %06x next %06x goback %0d insert %0d | base %06x next %06x goback %0d opened %0d row %029x forward %0d | burst %0d %06x %06x", \
               quilotoa_rtx_tb.cycle, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_nack ? "nack" : \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_trim ? "trim" : \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_open ? "open" : \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_close ? "close" : \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_drain ? "drain" : "refresh", \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_ack, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_first, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_last, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_next, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_goback, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.iss_insert, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.base, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.next_psn, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.goback, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.opened, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.list_row[116:0], \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.forward, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.burst_found, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.burst_first, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.burst_last); \
    if (enabled && !quilotoa_rtx_tb.dut.g_lane[N].u_lane.read_turn && \
        quilotoa_rtx_tb.dut.g_lane[N].u_lane.upd_valid && int'(at_update) == slot) \
      $display("WRITE %0d | base %06x next %06x goback %0d opened %0d row %029x", \
               quilotoa_rtx_tb.cycle, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.upd_base, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.upd_next, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.upd_goback, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.upd_opened, \
               quilotoa_rtx_tb.dut.g_lane[N].u_lane.row_next); \
  end

  `QRTX_TRACE_LANE(0)
  `QRTX_TRACE_LANE(1)
  `QRTX_TRACE_LANE(2)
  `QRTX_TRACE_LANE(3)

`undef QRTX_TRACE_LANE

endmodule
