`timescale 1ns/1ps
module power_top;

  pse_tb u_tb ();

  string saif_path;

  initial begin
    if (!$value$plusargs("saif=%s", saif_path)) begin
      saif_path = "workload.saif";
    end
    $dumpfile(saif_path);
    $dumpvars(0, u_tb.dut);
  end

endmodule
