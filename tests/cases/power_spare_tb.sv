// Bench whose virus run toggles every flop and whose sustained run holds them

`timescale 1ns/1ps

module power_spare_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  wire [19:0] q;
  real period_ns = 1.176;
  string test_name;

  quilotoa_rtx dut (
    .clk(clk),
    .enable(enable),
    .q(q)
  );

  always #(period_ns / 2) clk = ~clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained_workload";
    repeat (50) @(negedge clk);
    $display("FIGURE power_window_start_ns %0.3f", $realtime);
    enable = test_name == "virus";
    repeat (400) @(negedge clk);
    $display("FIGURE power_window_end_ns %0.3f", $realtime);
    enable = 1'b0;
    repeat (20) @(negedge clk);
    $display("test %s done", test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
