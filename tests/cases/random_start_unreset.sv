// Output stream arbiter with an unreset valid register

module qrtx_out_stream #(
  parameter int LANES = 4,
  parameter int WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           head_valid,
  input  logic [LANES-1:0][WIDTH-1:0] head_data,
  output logic [LANES-1:0]           head_pop,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready
);

  localparam int LANE_W = $clog2(LANES);

  logic [LANE_W-1:0] turn;
  logic [LANE_W-1:0] turn_next;
  logic [LANES-1:0] grant;
  logic push;
  logic [WIDTH-1:0] push_data;
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic out_load;

  // Round robin over the lane heads while the skid register is free.
  // The free flag is registered state, so out_ready never reaches the pops.
  always_comb begin
    grant = '0;
    turn_next = turn;
    for (int k = 0; k < LANES; k++) begin
      logic [LANE_W-1:0] j;
      j = turn + LANE_W'(k);
      if (head_valid[j] && !skid_valid && grant == '0) begin
        grant[j] = 1'b1;
        turn_next = j + 1'b1;
      end
    end
  end

  always_comb begin
    push_data = head_data[0];
    for (int j = 1; j < LANES; j++) begin
      if (grant[j]) begin
        push_data = head_data[j];
      end
    end
  end

  assign head_pop = grant;
  assign push = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn_next;
    end
  end

  // Output and skid registers, loaded by out_ready
  assign out_load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | (push & out_valid)) & ~out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (skid_valid || push)) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (push) begin
      skid_data <= push_data;
    end
  end

endmodule
