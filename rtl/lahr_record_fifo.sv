// ===========================================================================
// lahr_record_fifo.sv   Record formatting, admission and FIFO storage
// ===========================================================================

module lahr_record_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         estimate_done,
    input  logic [2:0]   result_carrier,
    input  logic         result_cancel,
    input  logic [2:0]   result_index,
    input  logic [15:0]  result_subslot,
    input  logic [5:0]   result_count,
    input  logic [2:0]   result_bin,
    input  logic [23:0]  result_metric,
    input  logic [23:0]  result_floor,
    input  logic [9:0]   result_tau,
    input  logic [31:0]  result_gain0,
    input  logic [31:0]  result_gain1,
    input  logic [15:0]  result_freq0,
    input  logic [15:0]  result_freq1,
    input  logic [205:0] result_dibits,

    input  logic         read_request,
    output logic         write_hold,
    output logic [8:0]   words,
    output logic         read_valid,
    output logic [63:0]  read_data,
    output logic         read_last,

    output logic         event_written,
    output logic         event_dropped
);

    localparam logic [3:0] RECORD_BEATS = 4'd8;

    logic [8:0]   write_pointer;
    logic [8:0]   read_pointer;
    logic [15:0]  sequence_number;
    logic         write_pending;
    logic         writing;
    logic [2:0]   beat;
    logic         admit;
    logic         read_pending;
    logic         read_pending_last;

    // =======================================================================
    // Admission
    // =======================================================================

    // Whole records only: admit while at least 8 words are free.
    assign admit = (write_pointer - read_pointer) <= 9'd248;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending   <= 1'b0;
            writing         <= 1'b0;
            write_hold      <= 1'b0;
            beat            <= '0;
            write_pointer   <= '0;
            sequence_number <= '0;
            event_written   <= 1'b0;
            event_dropped   <= 1'b0;
        end else begin
            event_written <= estimate_done & admit;
            event_dropped <= estimate_done & ~admit;
            write_pending <= estimate_done & admit;

            // Readers see write_hold one cycle before the first beat and
            // keep off the SRAMs until the last beat is written.
            if (estimate_done && admit) begin
                write_hold <= 1'b1;
            end else if (writing && beat == 3'd6) begin
                write_hold <= 1'b0;
            end

            if (write_pending) begin
                writing <= 1'b1;
                beat    <= '0;
            end else if (writing) begin
                beat          <= beat + 3'd1;
                write_pointer <= write_pointer + 9'd1;
                if (beat == 3'd7) begin
                    writing <= 1'b0;
                end
            end

            // Every record made is numbered, dropped ones included
            if ((estimate_done && !admit) || (writing && beat == 3'd0)) begin
                sequence_number <= sequence_number + 16'd1;
            end
        end
    end

    // =======================================================================
    // Beat formatting
    // =======================================================================

    // Beats are taken straight from the estimator's result, which holds for
    // the ten cycles of a write because an estimate takes far longer.
    logic [255:0] dibit_beats;
    logic [63:0]  beat_data;

    assign dibit_beats = {50'd0, result_dibits};

    always_comb begin
        case (beat)
            3'd0:    beat_data = {RECORD_BEATS, sequence_number, result_carrier, ~result_cancel,
                                  result_index, result_count, result_subslot, 15'd0};
            3'd1:    beat_data = {result_tau, result_bin, 3'd0, result_metric, result_floor};
            3'd2:    beat_data = {result_gain1, result_gain0};
            3'd3:    beat_data = {result_freq1, result_freq0, 32'd0};
            3'd4:    beat_data = dibit_beats[63:0];
            3'd5:    beat_data = dibit_beats[127:64];
            3'd6:    beat_data = dibit_beats[191:128];
            default: beat_data = dibit_beats[255:192];
        endcase
    end

    // =======================================================================
    // Storage
    // =======================================================================

    logic         memory_enable;
    logic [7:0]   memory_address;
    logic [31:0]  memory_low;
    logic [31:0]  memory_high;

    // Record writes own the SRAMs; the reader keeps off them under write_hold.
    assign memory_enable  = writing | read_request;
    assign memory_address = writing ? write_pointer[7:0] : read_pointer[7:0];

    lahr_sram_256x32 u_fifo_low (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable),
        .write      (writing),
        .address    (memory_address),
        .write_data (beat_data[31:0]),
        .read_data  (memory_low)
    );

    lahr_sram_256x32 u_fifo_high (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable),
        .write      (writing),
        .address    (memory_address),
        .write_data (beat_data[63:32]),
        .read_data  (memory_high)
    );

    // =======================================================================
    // Read side
    // =======================================================================

    logic [8:0]   write_pointer_next;
    logic [8:0]   read_pointer_next;
    logic         capture_clock;

    assign write_pointer_next = writing ? write_pointer + 9'd1 : write_pointer;
    assign read_pointer_next  = read_request ? read_pointer + 9'd1 : read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer      <= '0;
            words             <= '0;
            read_pending      <= 1'b0;
            read_pending_last <= 1'b0;
            read_valid        <= 1'b0;
            read_last         <= 1'b0;
        end else begin
            read_pointer      <= read_pointer_next;
            words             <= write_pointer_next - read_pointer_next;
            read_pending      <= read_request;
            read_pending_last <= read_pointer[2:0] == 3'd7;
            read_valid        <= read_pending;
            read_last         <= read_pending_last;
        end
    end

    lahr_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    // SRAM output captured with no logic in front
    always_ff @(posedge capture_clock) begin
        read_data <= {memory_high, memory_low};
    end

    // Checks start at the first reset, because the state before it is
    // random and the internal reset can be high for the first edges.
    bit checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n && read_request) begin
            assert (!writing) else $error("record read issued during a record write");
        end
    end

endmodule
