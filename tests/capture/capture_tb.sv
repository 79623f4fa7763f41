`timescale 1ns / 1ps

module capture_tb;

  `include "capture_ports.svh"
  `include "capture_sizes.svh"

  logic [15:0]   load_bits [PATTERNS * SHIFTS];
  logic [1023:0] input_words [PATTERNS];
  logic [255:0]  sram_words [PATTERNS * SRAMS];
  string         folder;
  int            unload;
  int            ports;
  int            macros;

  `include "capture_netlist.svh"

  // one shift edge, scan_out read before it
  task automatic shift(input logic [15:0] bits, input int pattern, input int count);
    scan_in = bits;
    #2;
    if (pattern >= 0) begin
      $fdisplay(unload, "%0d %0d %b", pattern, count, scan_out);
    end
    #2 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
    #1;
  endtask

  initial begin
    if (!$value$plusargs("capture=%s", folder)) begin
      $fatal(1, "check-capture: no +capture=FOLDER");
    end
    $readmemh({folder, "/load.hex"}, load_bits);
    $readmemh({folder, "/inputs.hex"}, input_words);
    $readmemh({folder, "/srams.hex"}, sram_words);
    unload = $fopen({folder, "/unload.txt"}, "w");
    ports = $fopen({folder, "/outputs.txt"}, "w");
    macros = $fopen({folder, "/macros.txt"}, "w");

    // load the first pattern
    scan_en = 1'b1;
    inputs = input_words[0][INPUT_BITS-1:0];
    for (int count = 0; count < SHIFTS; count++) begin
      shift(load_bits[count], -1, count);
    end

    // capture, then unload while the next pattern loads
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b0;
      deposit_srams(pattern);
      #2 $fdisplay(ports, "%0d %h", pattern, outputs);
      dump_srams(pattern);
      #2 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1 scan_en = 1'b1;
      if (pattern + 1 < PATTERNS) begin
        inputs = input_words[pattern + 1][INPUT_BITS-1:0];
      end
      for (int count = 0; count < SHIFTS; count++) begin
        shift(pattern + 1 < PATTERNS ? load_bits[(pattern + 1) * SHIFTS + count] : 16'd0, pattern, count);
      end
    end

    $fclose(unload);
    $fclose(ports);
    $fclose(macros);
    $display("check-capture: netlist run ended after %0d patterns", PATTERNS);
    $finish;
  end

endmodule
