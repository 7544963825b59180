`timescale 1ns / 10ps

module scan_shift_tb;

  localparam PERIOD = 10;

  // Chain count and the longest chain, from the chain listings
  `include "scan_params.vh"

  localparam DEPTH = LONGEST + 16;

  reg                clk;
  reg                scan_en;
  reg                test_mode;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;

  // Both clocks shift together, and every other input is left open.
`ifdef LEVEL_TOP
  almonte_emt dut (
    .clk       (clk),
    .clk_reg   (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  emt_bank dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // HISTORY
  // history[chain * (DEPTH + 1) + t] is the bit presented before rising edge t.
  // The flops have only QN, and QN feeds the next SI, so after edge t the flop at
  // position p holds Q = bit(t - p) ^ p[0], and scan_out = ~Q of the last flop.
  integer length [0:CHAINS-1];
  reg     history [0:CHAINS*(DEPTH+1)-1];
  integer edges;
  integer out_misses;
  integer flop_misses;
  integer checked_flops;
  integer chain;
  integer seed;
  integer t;

  // Chain lengths and one check_flop call for each flop
  `include "scan_chains.vh"

  function expected_qn;
    input integer which;
    input integer position;
    begin
      expected_qn = ~(history[which * (DEPTH + 1) + edges - position] ^ position[0]);
    end
  endfunction

  task check_flop;
    input integer which;
    input integer position;
    input         qn;
    begin
      checked_flops = checked_flops + 1;
      if (edges - position < 1) begin
        $display("SCAN chain %0d position %0d was not reached by the shift", which, position);
        flop_misses = flop_misses + 1;
      end else if (qn !== expected_qn(which, position)) begin
        flop_misses = flop_misses + 1;
        if (flop_misses <= 10)
          $display("SCAN chain %0d position %0d holds QN %b, expected %b", which, position, qn, expected_qn(which, position));
      end
    end
  endtask

  initial begin
    seed = 11;
    out_misses = 0;
    flop_misses = 0;
    checked_flops = 0;
    edges = 0;
    set_lengths;
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // SHIFT
    for (t = 1; t <= DEPTH; t = t + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        history[chain * (DEPTH + 1) + t] = $random(seed);
        scan_in[chain] = history[chain * (DEPTH + 1) + t];
      end
      #(PERIOD / 2) clk = 1'b1;
      edges = t;
      #(PERIOD / 2) clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (t >= length[chain] && scan_out[chain] !== expected_qn(chain, length[chain] - 1)) begin
          out_misses = out_misses + 1;
          if (out_misses <= 10)
            $display("SCAN chain %0d scan_out is %b after edge %0d, expected %b", chain, scan_out[chain], t,
              expected_qn(chain, length[chain] - 1));
        end
      end

      // Every flop is read after each of the last 8 edges, so that two swapped
      // flops are told apart unless 8 pairs of bits happen to agree.
      if (t > DEPTH - 8)
        check_flops;
    end

    $display("SCAN %0d chains, %0d flop readings, %0d shift cycles, %0d scan_out misses, %0d flop misses",
      CHAINS, checked_flops, DEPTH, out_misses, flop_misses);
    if (out_misses == 0 && flop_misses == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
