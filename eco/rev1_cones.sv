// Revision 1 changed cones

module rev1_cones (
  input  logic       ring_in_valid,
  input  logic       ring_in_data1,
  input  logic       ring_in_data0_n,
  input  logic       ring_rst_n,
  input  logic [2:0] position_n,
  input  logic       target_n,
  input  logic       target_write_n,
  input  logic [7:0] address_n,
  input  logic [1:0] status_n,
  input  logic       request_toggle_n,
  input  logic       acknowledge_seen_n,
  input  logic       acknowledge_sync_n,
  input  logic       dropped_n,
  input  logic       expected_last_n,
  input  logic [1:0] status_next_base,
  input  logic [2:0] out_next_base,
  output logic [1:0] status_next,
  output logic [2:0] out_next,
  output logic       dropped_next,
  output logic       expected_next
);

  logic [2:0] position;
  logic [7:0] address;
  logic status_done;
  logic pending;
  logic acknowledge_event;
  logic write_now;
  logic launch;
  logic access_dropped;
  logic flagged;
  logic rev_status;
  logic rev_status_byte;
  logic read_data0;
  logic status_read;

  // Register values from the flip-flops' inverted outputs
  assign position = ~position_n;
  assign address = ~address_n;
  assign status_done = status_n == 2'b11;
  assign pending = request_toggle_n ^ acknowledge_seen_n;
  assign acknowledge_event = acknowledge_sync_n ^ acknowledge_seen_n;

  // A REV read returns status 0 and the revision in data byte 0
  assign rev_status = ring_in_valid && position == 3'd2 && address == 8'h02 && target_write_n;
  assign rev_status_byte = rev_status && !target_n;
  // Data byte 0 also leaves at position 7, which the frame count never reaches
  assign read_data0 = ring_in_valid && position[1:0] == 2'd3 && !target_n && target_write_n && status_done;

  assign status_next = status_next_base & {2{!rev_status}};
  assign out_next[1] = out_next_base[1] && !rev_status_byte;
  assign out_next[0] = (out_next_base[0] && !rev_status_byte) || (read_data0 && address == 8'h02 && ring_rst_n);

  // A core access due to stay pending that is found cleared was dropped
  assign write_now = ring_in_valid && position == 3'd6 && !target_n && !target_write_n && status_done;
  assign launch = write_now && ((address == 8'h06 && (ring_in_data1 ^ !ring_in_data0_n)) || address == 8'h08);
  assign expected_next = ring_rst_n && ((pending && !acknowledge_event) || launch);
  assign access_dropped = !expected_last_n && !pending;
  assign flagged = !dropped_n || access_dropped;

  // STATUS bit 2 reads the flag, and the read clears it
  assign status_read = read_data0 && !position[2] && address == 8'h01;
  assign out_next[2] = out_next_base[2] || (read_data0 && address == 8'h01 && flagged && ring_rst_n);
  assign dropped_next = ring_rst_n && !status_read && flagged;

endmodule
