// Two-way select whose control arrives late, kept apart from the logic around it.
(* keep_hierarchy *)
module dpe_late_select #(
    parameter WIDTH = 1
) (
    input  wire             select,
    input  wire [WIDTH-1:0] when_high,
    input  wire [WIDTH-1:0] when_low,
    output wire [WIDTH-1:0] selected
);

assign selected = select ? when_high : when_low;

endmodule
