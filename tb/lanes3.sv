// Second top that builds the testbench around an engine of three lanes
module halfbeak_tb_lanes3;
  defparam halfbeak_tb.dut.LANES = 3;
endmodule
