`timescale 1ns / 1ps

module reference_tb;

  `include "capture_ports.svh"
  `include "capture_sizes.svh"

  logic [REGISTER_BITS-1:0] state_words [PATTERNS * REGISTERS];
  logic [1023:0]            input_words [PATTERNS];
  logic [255:0]             sram_words [PATTERNS * SRAMS];
  string                    folder;
  int                       captured;
  int                       ports;
  int                       macros;

  `include "capture_reference.svh"

  initial begin
    if (!$value$plusargs("capture=%s", folder)) begin
      $fatal(1, "check-capture: no +capture=FOLDER");
    end
    $readmemh({folder, "/state.hex"}, state_words);
    $readmemh({folder, "/inputs.hex"}, input_words);
    $readmemh({folder, "/srams.hex"}, sram_words);
    captured = $fopen({folder, "/reference.txt"}, "w");
    ports = $fopen({folder, "/reference_outputs.txt"}, "w");
    macros = $fopen({folder, "/reference_macros.txt"}, "w");

    // A random state breaks the invariants that the RTL's assertions hold in operation.
    $assertoff;

    // the loaded state by name, then one capture edge
    scan_en = 1'b0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      inputs = input_words[pattern][INPUT_BITS-1:0];
      load_state(pattern);
      deposit_srams(pattern);
      #2 $fdisplay(ports, "%0d %h", pattern, outputs);
      dump_srams(pattern);
      #3 scan_clk = 1'b1;
      #4 dump_state(pattern);
      #1 scan_clk = 1'b0;
      #5;
    end

    $fclose(captured);
    $fclose(ports);
    $fclose(macros);
    $display("check-capture: reference run ended after %0d patterns", PATTERNS);
    $finish;
  end

endmodule
