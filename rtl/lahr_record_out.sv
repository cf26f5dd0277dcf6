// ===========================================================================
// lahr_record_out.sv   Record FIFO reader and AXI4-Stream master
// ===========================================================================

module lahr_record_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    output logic         read_request,
    input  logic         write_hold,
    input  logic [8:0]   words,
    input  logic         read_valid,
    input  logic [63:0]  read_data,
    input  logic         read_last,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    output logic         fifo_not_empty,
    output logic         event_sent
);

    // A read reaches m_axis three cycles after its request, so four beats
    // in flight or stored keep one beat a cycle moving.
    localparam logic [2:0] CAPACITY = 3'd4;

    logic         sent;
    logic [2:0]   committed;
    logic [2:0]   committed_left;
    logic         issue;

    // Queue behind the output register, a ring of three entries
    logic [63:0]  queue_data  [3];
    logic [2:0]   queue_last;
    logic [1:0]   queue_count;
    logic [1:0]   queue_head;
    logic [1:0]   queue_tail;

    // =======================================================================
    // Read requests
    // =======================================================================

    assign sent           = m_axis_tvalid & m_axis_tready;
    assign committed_left = committed - {2'd0, sent};
    assign issue          = ~write_hold & (words > {8'd0, read_request}) & (committed_left < CAPACITY);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            committed    <= '0;
        end else begin
            read_request <= issue;
            committed    <= committed_left + {2'd0, issue};
        end
    end

    // =======================================================================
    // Output register and queue
    // =======================================================================

    logic         output_free;
    logic         take_queue;
    logic         take_arrival;
    logic         push_arrival;
    logic [63:0]  head_data;
    logic         head_last;

    function automatic logic [1:0] ring_next(input logic [1:0] position);
        ring_next = (position == 2'd2) ? 2'd0 : position + 2'd1;
    endfunction

    always_comb begin
        case (queue_head)
            2'd0: begin
                head_data = queue_data[0];
                head_last = queue_last[0];
            end
            2'd1: begin
                head_data = queue_data[1];
                head_last = queue_last[1];
            end
            default: begin
                head_data = queue_data[2];
                head_last = queue_last[2];
            end
        endcase
    end

    assign output_free  = ~m_axis_tvalid | m_axis_tready;
    assign take_queue   = output_free & (queue_count != 2'd0);
    assign take_arrival = output_free & (queue_count == 2'd0) & read_valid;
    assign push_arrival = read_valid & ~take_arrival;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            queue_last    <= '0;
            queue_count   <= '0;
            queue_head    <= '0;
            queue_tail    <= '0;
        end else begin
            if (take_queue) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tlast  <= head_last;
                queue_head    <= ring_next(queue_head);
            end else if (take_arrival) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tlast  <= read_last;
            end else if (output_free) begin
                m_axis_tvalid <= 1'b0;
            end

            if (push_arrival) begin
                queue_last[queue_tail] <= read_last;
                queue_tail             <= ring_next(queue_tail);
            end
            queue_count <= queue_count - {1'b0, take_queue} + {1'b0, push_arrival};
        end
    end

    logic         output_clock;

    lahr_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (take_queue | take_arrival),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    always_ff @(posedge output_clock) begin
        m_axis_tdata <= take_queue ? head_data : read_data;
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
        logic         entry_clock;
        logic [63:0]  entry_data;

        lahr_clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (push_arrival && queue_tail == 2'(entry)),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data <= read_data;
        end

        assign queue_data[entry] = entry_data;
    end

    // =======================================================================
    // Status and events
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_not_empty <= 1'b0;
            event_sent     <= 1'b0;
        end else begin
            fifo_not_empty <= (words != '0) | write_hold | (committed != '0);
            event_sent     <= sent & m_axis_tlast;
        end
    end

endmodule
