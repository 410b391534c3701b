`timescale 1ns/1ps
// Scan shift through the partition netlist, clocked by the 100 MHz scan clock
module scan_shift_partition_tb;

    logic        clk = 1'b1;
    logic        rst_n;
    logic        event_valid;
    logic [55:0] event_data;
    logic        config_request_valid;
    logic [50:0] config_request_data;
    logic [3:0]  scan_in;
    wire  [3:0]  scan_out;
    wire         intake_hold;
    wire         decision_valid;
    wire  [18:0] decision_data;
    wire         config_response_valid;
    wire  [16:0] config_response_data;

    always #5 clk = ~clk;

    // Functional inputs change at random in every cycle, which the chains must not see
    always @(negedge clk) begin
        rst_n <= $random;
        event_valid <= $random;
        event_data <= {$random, $random};
        config_request_valid <= $random;
        config_request_data <= {$random, $random};
    end

    wred_partition dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_enable           (1'b1),
        .scan_in               (scan_in),
        .scan_out              (scan_out),
        .event_valid           (event_valid),
        .event_data            (event_data),
        .intake_hold           (intake_hold),
        .decision_valid        (decision_valid),
        .decision_data         (decision_data),
        .config_request_valid  (config_request_valid),
        .config_request_data   (config_request_data),
        .config_response_valid (config_response_valid),
        .config_response_data  (config_response_data)
    );

    scan_shift_checker #(
        .CHAINS (4)
    ) u_checker (
        .clock    (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
