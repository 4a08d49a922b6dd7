// Breaks a configuration packet with a data beat, which the cluster must refuse.
module lma_cluster_contiguity_tb;
  timeunit 1ns; timeprecision 1ps;
  logic clk = 0, rst_n = 0;
  logic [63:0] tdata = 0; logic [7:0] tkeep = 8'hff; logic [18:0] tuser = 0; logic tlast = 0, tvalid = 0;
  logic tready; logic [3:0] lane_ready;
  logic [63:0] m_tdata; logic [88:0] m_tuser; logic m_tlast, m_tvalid;
  logic [19:0] scan_out;
  always #0.4545 clk = ~clk;
  lma_cluster dut (.clk, .rst_n, .s_axis_tdata(tdata), .s_axis_tkeep(tkeep), .s_axis_tuser(tuser),
    .s_axis_tlast(tlast), .s_axis_tvalid(tvalid), .s_axis_tready(tready), .s_axis_lane_ready(lane_ready),
    .m_axis_tdata(m_tdata), .m_axis_tuser(m_tuser), .m_axis_tlast(m_tlast), .m_axis_tvalid(m_tvalid),
    .m_axis_tready(1'b1), .scan_en(1'b0), .scan_in(20'h0), .scan_out);
  task automatic send(input logic [63:0] d, input logic [18:0] u, input logic l);
    @(negedge clk); tdata = d; tuser = u; tlast = l; tvalid = 1;
    do @(posedge clk); while (!tready);
    @(negedge clk); tvalid = 0;
  endtask
  initial begin
    repeat (10) @(posedge clk); rst_n = 1; repeat (6) @(posedge clk);
    send({4'h1, 4'hf, 56'h0}, 19'h40000, 0);   // BLOOM_WR header
    send(64'h1234, 19'h00001, 1);              // data beat for lane 0 inside the packet
    send(64'h0, 19'h40000, 1);                 // the packet's last beat
    repeat (50) @(posedge clk);
    $display("contiguity: the broken packet was not refused");
    $finish;
  end
endmodule
