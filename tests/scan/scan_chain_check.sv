// Flush of one scan chain

module scan_chain_check #(
  parameter int          CHAIN   = 0,
  parameter int          LENGTH  = 1,
  parameter bit          PARITY  = 1'b0,
  parameter int          PATTERN = 2,
  parameter logic [30:0] SEED    = 31'h1
) (
  input  logic clock,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  localparam int SHIFTS = PATTERN + LENGTH;
  localparam int REPORTED = 5;

  logic        sent [SHIFTS];
  logic [30:0] prbs;
  logic        expected;
  int          compared;
  int          mismatches;
  int          unknown;
  logic [31:0] selected;

  initial begin
    done = 1'b0;
    failed = 1'b0;
    prbs = SEED;
    compared = 0;
    mismatches = 0;
    unknown = 0;

    // Hold a chain that this run does not flush at zero, so that its
    // flops settle and leave the simulator less work.
    if (!$value$plusargs("chains=%h", selected))
      selected = '1;
    if (!selected[CHAIN]) begin
      scan_in = 1'b0;
      done = 1'b1;
    end else begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        // send the next PRBS31 bit
        sent[shift] = prbs[30] ^ prbs[27];
        prbs = {prbs[29:0], sent[shift]};
        scan_in = sent[shift];

        // Sample on the falling edge, half a period after the shift, when
        // the last flop has settled and before the next bit goes in.
        @(posedge clock);
        @(negedge clock);

        // compare once the chain has filled
        if (shift + 1 >= LENGTH) begin
          expected = sent[shift + 1 - LENGTH] ^ PARITY;
          compared++;
          if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
            unknown++;
            if (mismatches + unknown <= REPORTED)
              $display("scan: chain %0d shift %0d: scan_out is %b, expected %b", CHAIN, shift + 1, scan_out, expected);
          end else if (scan_out !== expected) begin
            mismatches++;
            if (mismatches + unknown <= REPORTED)
              $display("scan: chain %0d shift %0d: scan_out is %b, expected %b", CHAIN, shift + 1, scan_out, expected);
          end
        end
        if (shift + 1 == LENGTH)
          $display("scan: chain %0d filled after %0d shifts", CHAIN, LENGTH);
      end

      failed = mismatches != 0 || unknown != 0 || compared != PATTERN + 1;
      $display("scan: chain %0d: length %0d, parity %0d, %0d bits compared, %0d mismatches, %0d unknown, %s",
               CHAIN, LENGTH, PARITY, compared, mismatches, unknown, failed ? "FAIL" : "pass");
      done = 1'b1;
    end
  end

endmodule
