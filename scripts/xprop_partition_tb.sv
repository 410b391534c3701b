`timescale 1ns/1ps
// Four-state run of the partition netlist from unknown registers: its control outputs must be known after reset
module xprop_partition_tb;

    localparam int RESET_CYCLES = 4;
    localparam int SWEEP_LIMIT = 1000;
    localparam int EVENTS = 40;
    localparam int IDLE_CYCLES = 300;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        event_valid;
    logic [55:0] event_data;
    logic        config_request_valid;
    logic [50:0] config_request_data;
    wire  [3:0]  scan_out;
    wire         intake_hold;
    wire         decision_valid;
    wire  [18:0] decision_data;
    wire         config_response_valid;
    wire  [16:0] config_response_data;

    int          errors = 0;
    int          cycle = 0;
    int          reset_edges = 0;
    bit [1:0]    reset_sampled = '0;
    int          events = 0;
    int          decisions = 0;
    int          requests = 0;
    int          responses = 0;
    int          seed = 1;

    always #0.5 clk = ~clk;

    wred_partition dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_enable           (1'b0),
        .scan_in               (4'd0),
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

    // Transfers and the state of reset, as the design samples them
    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset_sampled <= {reset_sampled[0], !rst_n};
        if (!rst_n) begin
            reset_edges <= reset_edges + 1;
        end
        events <= events + (event_valid === 1'b1 && intake_hold === 1'b0);
        requests <= requests + (config_request_valid === 1'b1 && intake_hold === 1'b0);
        decisions <= decisions + (decision_valid === 1'b1);
        responses <= responses + (config_response_valid === 1'b1);
    end

    // Control outputs in every cycle after the second reset edge
    // The partition registers rst_n at its pin, so its outputs follow the reset one edge later than the top's.
    always @(negedge clk) begin
        if (reset_edges >= 2) begin
            if (unknown({intake_hold, decision_valid, config_response_valid})) begin
                report($sformatf("intake_hold %b, decision_valid %b, config_response_valid %b",
                    intake_hold, decision_valid, config_response_valid));
            end else if (reset_sampled[1] && (!intake_hold || decision_valid || config_response_valid)) begin
                report("intake_hold low or a valid high in reset");
            end else if (decision_valid && unknown(decision_data)) begin
                report($sformatf("decision_data %b while valid", decision_data));
            end else if (config_response_valid && unknown(config_response_data)) begin
                report($sformatf("config_response_data %b while valid", config_response_data));
            end
        end
    end

    // Icarus's $isunknown misreads concatenations, so the reduction stands in for it
    function automatic bit unknown(input logic [63:0] value);
        return (^value) === 1'bx;
    endfunction

    task automatic report(input string message);
        errors++;
        if (errors <= 20) begin
            $display("cycle %0d: %0s", cycle, message);
        end
    endtask

    // Idle inputs carry unknown data, which only the valids may qualify
    task automatic idle_inputs();
        event_valid = 1'b0;
        event_data = 'x;
        config_request_valid = 1'b0;
        config_request_data = 'x;
    endtask

    initial begin
        idle_inputs();
        rst_n = 1'b0;

        // Reset
        repeat (RESET_CYCLES) begin
            @(negedge clk);
        end
        rst_n = 1'b1;

        // Sweep
        while (intake_hold !== 1'b0) begin
            @(negedge clk);
            if (cycle > SWEEP_LIMIT) begin
                report($sformatf("intake_hold %b after %0d cycles", intake_hold, SWEEP_LIMIT));
                break;
            end
        end
        if (intake_hold === 1'b0) begin
            $display("cycle %0d: intake open", cycle);
        end

        // Events in slots of their own, with a counter read in an empty slot among them
        for (int index = 0; index < EVENTS; index++) begin
            if (index == EVENTS / 2) begin
                idle_inputs();
                config_request_valid = 1'b1;
                config_request_data = {1'b0, 18'h00010, 32'd0};
            end else begin
                idle_inputs();
                event_valid = $random(seed);
                event_data = {1'b0, 1'($random(seed)), 2'($random(seed)), 11'($random(seed) & 10'h3ff),
                    7'($random(seed)), 4'($random(seed)), 14'($random(seed)), 16'(index)};
            end
            @(negedge clk);
        end
        idle_inputs();

        repeat (IDLE_CYCLES) begin
            @(negedge clk);
        end
        if (decisions != events || responses != requests) begin
            report($sformatf("%0d events and %0d requests in, %0d decisions and %0d responses out",
                events, requests, decisions, responses));
        end
        $display("%0d cycles, %0d events and %0d requests", cycle, events, requests);
        if (errors == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL: %0d findings", errors);
        end
        $finish;
    end

endmodule
