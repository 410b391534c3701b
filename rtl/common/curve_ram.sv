// Single-port curve table, 256x32 for subscribers and VLAN groups and 64x28 for ports
module curve_ram #(
    parameter int WORDS = 256,
    parameter int ADDRESS_BITS = 8,
    parameter int BITS = 32
) (
    input  logic                    clk,
    input  logic                    enable,
    input  logic                    write,
    input  logic [ADDRESS_BITS-1:0] address,
    input  logic [BITS-1:0]         write_data,
    output logic [BITS-1:0]         read_data
);

    if (WORDS == 64) begin : g_port
        fakeram7_64x28 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end else begin : g_level
        fakeram7_256x32 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end

endmodule
