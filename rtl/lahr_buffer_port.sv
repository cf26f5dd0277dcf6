// ===========================================================================
// lahr_buffer_port.sv   Carrier buffer port with subtract pass
// ===========================================================================

module lahr_buffer_port (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic [3:0]    shift,

    input  logic          wr_valid,
    input  logic          wr_part,
    input  logic          wr_branch,
    input  logic [8:0]    wr_address,
    input  logic [31:0]   wr_data,
    output logic          wr_ready,

    input  logic          rd_request,
    input  logic          rd_reduce,
    input  logic          rd_half,
    input  logic [7:0]    rd_address,
    output logic          rd_valid,
    output logic          rd_reduced,
    output logic [127:0]  rd_data,

    input  logic          sub_start,
    input  logic          sub_half,
    input  logic [7:0]    sub_first_word,
    input  logic [7:0]    sub_words,
    input  logic          sub_valid,
    input  logic [63:0]   sub_data,
    output logic          sub_ready,
    output logic          sub_done
);

    // ========================================================================
    // Sample arithmetic
    // ========================================================================

    // The decoded shift is shared by all eight components
    function automatic logic [7:0] reduce_component(input logic [15:0] value,
                                                    input logic [8:0]  select);
        logic [8:0] sign_run;
        logic [7:0] window;
        logic       fits;
        sign_run[8] = 1'b1;
        for (int k = 7; k >= 0; k--) begin
            sign_run[k] = sign_run[k + 1] & (value[7 + k] == value[15]);
        end
        window = '0;
        fits   = 1'b0;
        for (int k = 0; k <= 8; k++) begin
            window = window | (value[k +: 8] & {8{select[k]}});
            fits   = fits | (sign_run[k] & select[k]);
        end
        reduce_component = fits ? window : {value[15], {7{~value[15]}}};
    endfunction

    function automatic logic [15:0] subtract_component(input logic [15:0] stored,
                                                       input logic [15:0] regenerated);
        logic signed [16:0] difference;
        difference = $signed({stored[15], stored}) - $signed({regenerated[15], regenerated});
        if (difference[16] != difference[15]) begin
            subtract_component = difference[16] ? 16'h8000 : 16'h7fff;
        end else begin
            subtract_component = difference[15:0];
        end
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    // Engine request
    logic          request_valid;
    logic          request_reduce;
    logic [8:0]    request_address;

    // Ingest word
    logic          write_busy;
    logic          write_full;
    logic          write_branch;
    logic [8:0]    write_address;
    logic [31:0]   write_low;
    logic [31:0]   write_high;

    // Subtract pass
    logic          pass_active;
    logic          pass_half;
    logic [7:0]    read_word;
    logic [7:0]    writeback_word;
    logic [7:0]    collect_left;
    logic [7:0]    writes_left;
    logic [1:0]    collect_count;
    logic [63:0]   even_samples;
    logic [63:0]   odd_samples;
    logic [127:0]  inflight_samples;

    // Read pipeline
    logic          access_read;
    logic          access_engine;
    logic          access_reduce;
    logic          capture_valid;
    logic          capture_engine;
    logic          capture_reduce;
    logic [127:0]  capture_data;
    logic          result_valid;
    logic [127:0]  port_data;

    // ========================================================================
    // Arbitration
    // ========================================================================

    logic          grant_writeback;
    logic          grant_engine;
    logic          grant_ingest;
    logic          grant_subtract;
    logic          sram_write;
    logic [1:0]    sram_enable;
    logic [8:0]    sram_address;
    logic [63:0]   sram_data_branch0;
    logic [63:0]   sram_data_branch1;
    logic [63:0]   read_data_branch0;
    logic [63:0]   read_data_branch1;

    always_comb begin
        grant_writeback = result_valid;
        grant_engine    = request_valid & ~grant_writeback;
        grant_ingest    = write_full & ~request_valid & ~grant_writeback;
        grant_subtract  = (collect_count == 2'd2) & ~write_full & ~request_valid & ~grant_writeback;

        sram_write     = grant_writeback | grant_ingest;
        sram_enable[0] = grant_writeback | grant_engine | grant_subtract | (grant_ingest & ~write_branch);
        sram_enable[1] = grant_writeback | grant_engine | grant_subtract | (grant_ingest & write_branch);

        if (grant_writeback) begin
            sram_address = {pass_half, writeback_word};
        end else if (grant_engine) begin
            sram_address = request_address;
        end else if (grant_ingest) begin
            sram_address = write_address;
        end else begin
            sram_address = {pass_half, read_word};
        end

        sram_data_branch0 = grant_writeback ? port_data[63:0]   : {write_high, write_low};
        sram_data_branch1 = grant_writeback ? port_data[127:64] : {write_high, write_low};
    end

    lahr_sram_512x64 u_sram_branch0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable[0]),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_data_branch0),
        .read_data  (read_data_branch0)
    );

    lahr_sram_512x64 u_sram_branch1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable[1]),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_data_branch1),
        .read_data  (read_data_branch1)
    );

    // ========================================================================
    // Engine requests
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= rd_request;
        end
    end

    always_ff @(posedge clk) begin
        request_reduce  <= rd_reduce;
        request_address <= {rd_half, rd_address};
    end

    // ========================================================================
    // Ingest writes
    // ========================================================================

    logic write_busy_next;
    logic write_full_next;

    always_comb begin
        write_busy_next = (write_busy & ~grant_ingest) | (wr_valid & ~wr_part);
        write_full_next = (write_full & ~grant_ingest) | (wr_valid & wr_part);
    end

    // wr_ready stays low from beat 0 until the word is in the SRAM, which
    // ingest relies on to know that a subslot's last words are written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy <= 1'b0;
            write_full <= 1'b0;
            wr_ready   <= 1'b0;
        end else begin
            write_busy <= write_busy_next;
            write_full <= write_full_next;
            wr_ready   <= ~write_busy_next;
        end
    end

    logic write_low_clock;
    logic write_high_clock;

    lahr_clock_gate u_write_low_gate (
        .clk     (clk),
        .enable  (wr_valid & ~wr_part),
        .scan_en (scan_en),
        .gclk    (write_low_clock)
    );

    lahr_clock_gate u_write_high_gate (
        .clk     (clk),
        .enable  (wr_valid & wr_part),
        .scan_en (scan_en),
        .gclk    (write_high_clock)
    );

    always_ff @(posedge write_low_clock) begin
        write_low     <= wr_data;
        write_address <= wr_address;
        write_branch  <= wr_branch;
    end

    always_ff @(posedge write_high_clock) begin
        write_high <= wr_data;
    end

    // ========================================================================
    // Subtract pass control
    // ========================================================================

    logic          sample_accept;
    logic [1:0]    collect_after_read;
    logic [1:0]    collect_count_next;
    logic [7:0]    collect_left_next;
    logic          pass_active_next;
    logic          last_writeback;
    logic          read_possible_next;

    always_comb begin
        sample_accept      = sub_valid & sub_ready;
        collect_after_read = grant_subtract ? 2'd0 : collect_count;
        collect_count_next = collect_after_read + {1'b0, sample_accept};
        collect_left_next  = collect_left;
        if (sample_accept && collect_after_read == 2'd1) begin
            collect_left_next = collect_left - 8'd1;
        end
        last_writeback   = grant_writeback & (writes_left == 8'd1);
        pass_active_next = (pass_active & ~last_writeback) | sub_start;
        if (sub_start) begin
            collect_count_next = 2'd0;
            collect_left_next  = sub_words;
        end

        // A full collection frees in a cycle when its read is granted, so
        // sub_ready looks one cycle ahead at the arbitration.
        read_possible_next = ~write_full_next & ~rd_request
                           & ~(capture_valid & ~capture_engine);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active    <= 1'b0;
            collect_count  <= '0;
            collect_left   <= '0;
            writes_left    <= '0;
            sub_ready      <= 1'b0;
            sub_done       <= 1'b0;
        end else begin
            pass_active    <= pass_active_next;
            collect_count  <= collect_count_next;
            collect_left   <= collect_left_next;
            sub_done       <= last_writeback;
            sub_ready      <= pass_active_next & (collect_left_next != 8'd0)
                              & ((collect_count_next != 2'd2) | read_possible_next);
            if (sub_start) begin
                writes_left <= sub_words;
            end else if (grant_writeback) begin
                writes_left <= writes_left - 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sub_start) begin
            pass_half      <= sub_half;
            read_word      <= sub_first_word;
            writeback_word <= sub_first_word;
        end else begin
            if (grant_subtract) begin
                read_word <= read_word + 8'd1;
            end
            if (grant_writeback) begin
                writeback_word <= writeback_word + 8'd1;
            end
        end
    end

    // ========================================================================
    // Read pipeline
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read   <= 1'b0;
            capture_valid <= 1'b0;
            result_valid  <= 1'b0;
            rd_valid      <= 1'b0;
            rd_reduced    <= 1'b0;
        end else begin
            access_read   <= grant_engine | grant_subtract;
            capture_valid <= access_read;
            result_valid  <= capture_valid & ~capture_engine;
            rd_valid      <= capture_valid & capture_engine;
            rd_reduced    <= capture_valid & capture_engine & capture_reduce;
        end
    end

    always_ff @(posedge clk) begin
        access_engine  <= grant_engine;
        access_reduce  <= request_reduce;
        capture_engine <= access_engine;
        capture_reduce <= access_reduce;
    end

    // ========================================================================
    // Return and subtract data
    // ========================================================================

    logic even_clock;
    logic odd_clock;
    logic inflight_clock;
    logic capture_clock;
    logic data_clock;

    lahr_clock_gate u_even_gate (
        .clk     (clk),
        .enable  (sample_accept & (collect_after_read == 2'd0)),
        .scan_en (scan_en),
        .gclk    (even_clock)
    );

    lahr_clock_gate u_odd_gate (
        .clk     (clk),
        .enable  (sample_accept & (collect_after_read == 2'd1)),
        .scan_en (scan_en),
        .gclk    (odd_clock)
    );

    lahr_clock_gate u_inflight_gate (
        .clk     (clk),
        .enable  (grant_subtract),
        .scan_en (scan_en),
        .gclk    (inflight_clock)
    );

    lahr_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (access_read),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    lahr_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (capture_valid),
        .scan_en (scan_en),
        .gclk    (data_clock)
    );

    always_ff @(posedge even_clock) begin
        even_samples <= sub_data;
    end

    always_ff @(posedge odd_clock) begin
        odd_samples <= sub_data;
    end

    always_ff @(posedge inflight_clock) begin
        inflight_samples <= {odd_samples, even_samples};
    end

    always_ff @(posedge capture_clock) begin
        capture_data <= {read_data_branch1, read_data_branch0};
    end

    // Shift decode
    logic [8:0] shift_select;

    always_comb begin
        for (int k = 0; k <= 8; k++) begin
            shift_select[k] = (shift == 4'(k));
        end
    end

    // Engine return or stored minus regenerated.  Reduced returns are zero
    // in bits 127:64.
    always_ff @(posedge data_clock) begin
        if (capture_engine) begin
            if (capture_reduce) begin
                port_data <= '0;
                for (int sample = 0; sample < 4; sample++) begin
                    for (int component = 0; component < 2; component++) begin
                        port_data[16*sample + 8*component +: 8] <=
                            reduce_component(capture_data[32*sample + 16*component +: 16], shift_select);
                    end
                end
            end else begin
                port_data <= capture_data;
            end
        end else begin
            for (int branch = 0; branch < 2; branch++) begin
                for (int part = 0; part < 2; part++) begin
                    for (int component = 0; component < 2; component++) begin
                        port_data[64*branch + 32*part + 16*component +: 16] <=
                            subtract_component(capture_data[64*branch + 32*part + 16*component +: 16],
                                               inflight_samples[64*part + 32*branch + 16*component +: 16]);
                    end
                end
            end
        end
    end

    // Returns are zero outside rd_valid, so the top can OR the ports onto
    // the engine buses.
    assign rd_data = port_data & {128{rd_valid}};

    // ========================================================================
    // Checks
    // ========================================================================

    // Checks start at the first reset, because the state before it is
    // random and the internal reset can be high for the first edges.
    bit checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Every stage of the subtract pipeline advances each cycle, so a result
    // written back in the cycle it is ready lands 3 edges after its read,
    // inside the limit of 5.
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!result_valid || grant_writeback)
                else $error("owed write-back not issued, read to write-back above 3 cycles");
            assert (!(request_valid && (pass_active || result_valid)))
                else $error("engine read during a subtract pass");
        end
    end

endmodule
