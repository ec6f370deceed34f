// Top that runs the bench and records the activity of its dut over one window.
`timescale 1ns/1ps

module power_window;

  real from_ns;
  real length_ns;
  string saif_file;

  cedch_tb bench ();

  initial begin
    if (!$value$plusargs("window_from=%f", from_ns) || !$value$plusargs("window_length=%f", length_ns) ||
        !$value$plusargs("saif=%s", saif_file)) begin
      $display("POWER FAIL no window given");
      $finish;
    end
    #(from_ns);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    $display("POWER window opened at %0d ns", longint'($realtime));
    #(length_ns);
    $display("POWER window closed at %0d ns", longint'($realtime));
    $finish;
  end

endmodule
