// Shifts a random pattern into every chain and checks it at scan_out after exactly the chain's length
module scan_shift_checker #(
    parameter int CHAINS = 4
) (
    input  logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int CHECKED = 64;

    int length [CHAINS];
    int inversions [CHAINS];
    bit pattern [CHAINS][CHECKED];
    int longest;
    int errors;
    int seed;
    int value;
    logic expected;

    initial begin
        scan_in = '0;
        errors = 0;
        longest = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Chain lengths and inversions from the netlist
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
                $fatal(1, "SCAN FAIL: no +length%0d", c);
            end
            length[c] = value;
            if (!$value$plusargs($sformatf("inversions%0d=%%d", c), value)) begin
                $fatal(1, "SCAN FAIL: no +inversions%0d", c);
            end
            inversions[c] = value;
            if (length[c] < 1) begin
                $fatal(1, "SCAN FAIL: chain %0d has length %0d", c, length[c]);
            end
            longest = length[c] > longest ? length[c] : longest;
            for (int bit_index = 0; bit_index < CHECKED; bit_index++) begin
                pattern[c][bit_index] = $random(seed);
            end
        end

        // Shift
        // At the falling edge after n rising edges, scan_out holds the bit that went in n - length edges
        // before. The pattern is followed by zeros, so only its window moves through the chain.
        for (int n = 0; n < longest + CHECKED; n++) begin
            @(negedge clock);
            for (int c = 0; c < CHAINS; c++) begin
                if (n >= length[c] && n < length[c] + CHECKED) begin
                    expected = pattern[c][n - length[c]] ^ inversions[c][0];
                    if (scan_out[c] !== expected) begin
                        errors++;
                        if (errors <= 10) begin
                            $display("chain %0d, bit %0d: scan_out %b, expected %b", c, n - length[c], scan_out[c], expected);
                        end
                    end
                end
                scan_in[c] = n < CHECKED ? pattern[c][n] : 1'b0;
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: %0d flops, %0s", c, length[c], inversions[c][0] ? "inverting" : "not inverting");
        end
        if (errors == 0) begin
            $display("SCAN PASS: %0d chains, %0d bits each after exactly the chain's length", CHAINS, CHECKED);
        end else begin
            $display("SCAN FAIL: %0d bits wrong", errors);
        end
        $finish;
    end

endmodule
