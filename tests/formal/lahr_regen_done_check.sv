// ===========================================================================
// lahr_regen_done_check.sv   Done flag of the regenerator slots
// ===========================================================================

module lahr_regen_done_check #(
    parameter int         SLOTS = 2,
    parameter int         DEPTH = 7,
    parameter logic [2:0] IDLE  = 3'd0,
    parameter logic [2:0] DRAIN = 3'd4
) (
    input logic                        clk,
    input logic                        rst_n,
    input logic [SLOTS-1:0][2:0]       state,
    input logic [SLOTS-1:0]            command_issue,
    input logic [SLOTS-1:0][DEPTH-1:0] valid,
    input logic [SLOTS-1:0]            port_done,
    input logic [SLOTS-1:0]            sub_done
);

    logic reset_seen;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        always_comb begin
            if (reset_seen && rst_n) begin

                // Buffer port done only at a drained slot
                if (sub_done[s] && state[s] != IDLE) begin
                    assume (state[s] == DRAIN && !command_issue[s] && valid[s] == '0);
                end

                // Done flag set only on the way to IDLE
                if (port_done[s]) begin
                    assert (state[s] == IDLE);
                end
            end
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_regen lahr_regen_done_check #(
    .SLOTS (2),
    .DEPTH (DEPTH),
    .IDLE  (IDLE),
    .DRAIN (DRAIN)
) u_done_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .state         ({g_slot[1].state, g_slot[0].state}),
    .command_issue ({g_slot[1].command_issue, g_slot[0].command_issue}),
    .valid         ({g_slot[1].valid, g_slot[0].valid}),
    .port_done     ({g_slot[1].port_done, g_slot[0].port_done}),
    .sub_done      (sub_done)
);
