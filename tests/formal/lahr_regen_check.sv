// ===========================================================================
// lahr_regen_check.sv   Command update invariant of the regenerator slots
// ===========================================================================

module lahr_regen_check #(
    parameter int         SLOTS = 2,
    parameter int         DEPTH = 7,
    parameter logic [2:0] IDLE  = 3'd0,
    parameter logic [2:0] PREP  = 3'd1,
    parameter logic [2:0] SETUP = 3'd2,
    parameter logic [2:0] RUN   = 3'd3
) (
    input logic                        clk,
    input logic                        rst_n,
    input logic [SLOTS-1:0][2:0]       state,
    input logic [SLOTS-1:0]            advance,
    input logic [SLOTS-1:0]            command_offset_step,
    input logic [SLOTS-1:0]            command_issue,
    input logic [SLOTS-1:0][DEPTH-1:0] valid
);

    logic reset_seen;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        always_comb begin
            if (reset_seen) begin

                // Pipeline empty up to the pass
                if (state[s] == IDLE || state[s] == PREP || state[s] == SETUP) begin
                    assert (valid[s] == '0 && !command_issue[s]);
                end

                // Offset step only in SETUP and the first cycle of RUN
                if (command_offset_step[s]) begin
                    assert ((state[s] == SETUP || state[s] == RUN) && valid[s] == '0 && !command_issue[s]);
                end

                // Offset step held while stalled
                if (!advance[s]) begin
                    assert (command_offset_step[s] == (state[s] == SETUP));
                end
            end
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_regen lahr_regen_check #(
    .SLOTS (2),
    .DEPTH (DEPTH),
    .IDLE  (IDLE),
    .PREP  (PREP),
    .SETUP (SETUP),
    .RUN   (RUN)
) u_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .state               ({g_slot[1].state, g_slot[0].state}),
    .advance             ({g_slot[1].advance, g_slot[0].advance}),
    .command_offset_step ({g_slot[1].command_offset_step, g_slot[0].command_offset_step}),
    .command_issue       ({g_slot[1].command_issue, g_slot[0].command_issue}),
    .valid               ({g_slot[1].valid, g_slot[0].valid})
);
