// Revision 2 changed cones

module rev2_cones (
  input  logic ready_last_n,
  input  logic launch_n,
  input  logic snap_address,
  input  logic snap_frame_end,
  input  logic ring_in_valid,
  input  logic handshake_rst_n,
  input  logic acknowledge_none,
  input  logic snap_outstanding,
  input  logic expected_rev1,
  input  logic expected_last_n,
  input  logic out_next_rev1,
  input  logic rev_address,
  input  logic read_data0,
  output logic ready_last,
  output logic launch_ready_n,
  output logic snap_next,
  output logic expected_next,
  output logic out_next
);

  // Registered ready for every status decision and STATUS bit 0
  assign ready_last = !ready_last_n;

  // Launch only into a core that is ready since the status byte
  assign launch_ready_n = launch_n || !ready_last;
  assign snap_next = handshake_rst_n && ((acknowledge_none && snap_outstanding)
                     || (snap_address && snap_frame_end && ring_in_valid && ready_last));

  // Expect an access only from its launch on
  assign expected_next = expected_rev1 && (!expected_last_n || !launch_n);

  // REV reads 2: the revision term moves from data bit 0 to bit 1
  assign out_next = out_next_rev1 || (rev_address && read_data0);

endmodule
