// ---------------------------------------------------------------
// scan_flush.sv : shifts a pattern through every scan chain
// ---------------------------------------------------------------
module scan_flush #(
  parameter int CHAINS = 4,
  parameter int EXTRA  = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  int   length [CHAINS];
  int   longest;
  logic sent [CHAINS][$];

  // Chain lengths
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Each chain gets its own maximal-length sequence, so that a chain that is
  // one flop short or long, or joined to another, shows a mismatch.
  function automatic logic [15:0] advance(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  logic [15:0] lfsr [CHAINS];
  int          cycle;
  int          compared [CHAINS];

  initial begin
    done    = 1'b0;
    errors  = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]     = 16'hace1 ^ 16'(chain * 16'h1357);
      compared[chain] = 0;
    end
    #1;

    for (cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);

      // Output before the edge of this cycle
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= 20) begin
              $display("scan: FAIL chain %0d cycle %0d: scan_out %b, expected %b (bit shifted in at cycle %0d)",
                       chain, cycle, scan_out[chain], sent[chain][cycle - length[chain]],
                       cycle - length[chain]);
            end
          end
        end
      end

      // Next input bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = advance(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
    end
    done = 1'b1;
  end

endmodule
