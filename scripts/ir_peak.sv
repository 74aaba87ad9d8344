// Workload run of the testbench with the switching activity of the netlist written as SAIF.
module ir_peak_tb;

  concealer_tb bench ();

  string saif_file;
  int stop_beats;

  // The simulator writes every scope and counts from time 0, so the scope
  // is chosen when the file is read.
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      $fatal(1, "ir_peak_tb: no +saif=FILE");
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  // PREFIX RUN
  // A SAIF file holds one window from time 0, so a second run that stops
  // once stop_beats output beats are taken gives the counts to subtract.
  initial begin
    if ($value$plusargs("stop_beats=%d", stop_beats)) begin
      wait (bench.out_pos >= stop_beats);
      $display("IR PEAK PREFIX END %0t ps at %0d output beats", $time, bench.out_pos);
      $finish;
    end
  end

endmodule
