// The twelve 32-bit event counters, updated at P8 in slot order.
// Clamps are known only at the end of the commit loop, so they arrive one cycle later than
// the other counts. We add that pending clamp into the value that a read sees, and a clear
// drops it, which keeps every counter exact in slot order.
module wred_counters (
    input  logic        clk,
    input  logic        reset,

    input  logic        p7_accept,
    input  logic [3:1]  p7_drop_level,
    input  logic [3:0]  p7_drop_color,
    input  logic        p7_dequeue,
    input  logic        p7_error,
    input  logic        p7_operation,
    input  logic [3:1]  p8_clamp,

    input  logic [11:0] clear,
    input  logic [3:0]  select,
    output logic [31:0] selected
);

    logic [11:0] increment;
    logic [31:0] count [12];
    logic [31:0] count_next [12];

    assign increment = {p7_operation, p7_error, |p8_clamp, p7_dequeue, p7_drop_color, p7_drop_level, p7_accept};

    for (genvar number = 0; number < 12; number++) begin : g_next
        assign count_next[number] = count[number] + {31'd0, increment[number]};
    end

    always_ff @(posedge clk) begin
        for (int number = 0; number < 12; number++) begin
            if (reset || clear[number]) begin
                count[number] <= 32'd0;
            end else begin
                count[number] <= count_next[number];
            end
        end
    end

    // Read view
    always_comb begin
        selected = 32'd0;
        for (int number = 0; number < 12; number++) begin
            if (select == 4'(number)) begin
                selected = (number == 9) ? count_next[number] : count[number];
            end
        end
    end

endmodule
