// Bus sequencer of one channel: arbitration, selection, reselection, bus reset.
//
// The queue manager raises a selection request once the command IU is framed,
// and the sequencer arbitrates, selects the target and reports the outcome.
// A lost arbitration, a timed-out selection or a reselection that comes first
// flushes the framed words, and a new attempt waits at least four cycles. The
// bus is reset after enable and on a protocol error, and every reset seen on
// the bus is passed on so that the channel's tasks end.

module bus_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       quiesce,
    input  logic       enable,

    // registered bus control from the port
    input  logic       bus_free,
    input  logic       bus_reset_in,
    input  logic       arb_won,
    input  logic       arb_lost,
    input  logic       sel_done,
    input  logic       sel_timeout,
    input  logic       resel,
    input  logic [3:0] resel_id,
    output logic       arb_start,
    output logic       sel_start,
    output logic [3:0] sel_id,
    output logic       bus_reset_out,

    // data path
    output logic       connected,
    output logic       flush,
    input  logic       path_protocol_error,

    // queue manager
    input  logic       select_request,
    input  logic [3:0] select_target,
    input  logic       task_protocol_error,
    output logic       frame_allowed,
    output logic       bus_ready,
    output logic [3:0] connected_target,
    output logic       event_arb_won,
    output logic       event_sel_done,
    output logic       event_sel_timeout,
    output logic       event_drop,
    output logic       event_resel,
    output logic       event_disconnect,
    output logic       event_bus_reset,

    // register file
    output logic       bus_reset_active,
    output logic       protocol_error_event
);

    typedef enum logic [2:0] {
        SEQ_OFF,
        SEQ_RESET,
        SEQ_RESET_WAIT,
        SEQ_IDLE,
        SEQ_ARBITRATE,
        SEQ_SELECT,
        SEQ_CONNECTED,
        SEQ_BACKOFF
    } sequencer_state_t;

    sequencer_state_t state;
    logic [1:0]       backoff_count;
    logic             bus_busy_seen;
    logic             arb_start_pulse;
    logic             sel_start_pulse;
    logic             protocol_error;
    logic             operating;

    assign protocol_error = path_protocol_error || task_protocol_error;
    assign operating = state != SEQ_OFF && state != SEQ_RESET && state != SEQ_RESET_WAIT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEQ_OFF;
            backoff_count <= '0;
            bus_busy_seen <= 1'b0;
            arb_start_pulse <= 1'b0;
            sel_start_pulse <= 1'b0;
            sel_id <= '0;
            connected_target <= '0;
            bus_reset_out <= 1'b0;
            flush <= 1'b0;
            event_arb_won <= 1'b0;
            event_sel_done <= 1'b0;
            event_sel_timeout <= 1'b0;
            event_drop <= 1'b0;
            event_resel <= 1'b0;
            event_disconnect <= 1'b0;
            event_bus_reset <= 1'b0;
            protocol_error_event <= 1'b0;
        end else begin
            arb_start_pulse <= 1'b0;
            sel_start_pulse <= 1'b0;
            flush <= 1'b0;
            event_arb_won <= 1'b0;
            event_sel_done <= 1'b0;
            event_sel_timeout <= 1'b0;
            event_drop <= 1'b0;
            event_resel <= 1'b0;
            event_disconnect <= 1'b0;
            event_bus_reset <= 1'b0;
            protocol_error_event <= operating && protocol_error;

            if (!enable) begin
                state <= SEQ_OFF;
                bus_reset_out <= 1'b0;
            end else if (state == SEQ_OFF) begin
                state <= SEQ_RESET;
                bus_reset_out <= 1'b1;
            end else if (bus_reset_in && state != SEQ_RESET_WAIT) begin
                // any bus reset ends every task of the channel
                state <= SEQ_RESET_WAIT;
                bus_reset_out <= 1'b0;
                flush <= 1'b1;
                event_drop <= 1'b1;
                event_bus_reset <= 1'b1;
            end else if (operating && protocol_error) begin
                state <= SEQ_RESET;
                bus_reset_out <= 1'b1;
            end else begin
                case (state)
                    SEQ_RESET_WAIT: begin
                        if (!bus_reset_in) begin
                            state <= SEQ_IDLE;
                        end
                    end

                    SEQ_IDLE: begin
                        if (resel) begin
                            state <= SEQ_CONNECTED;
                            connected_target <= resel_id;
                            bus_busy_seen <= 1'b0;
                            flush <= 1'b1;
                            event_drop <= 1'b1;
                            event_resel <= 1'b1;
                        end else if (select_request && bus_free) begin
                            state <= SEQ_ARBITRATE;
                            arb_start_pulse <= 1'b1;
                        end
                    end

                    SEQ_ARBITRATE: begin
                        if (resel) begin
                            // reselected first, which counts as lost
                            state <= SEQ_CONNECTED;
                            connected_target <= resel_id;
                            bus_busy_seen <= 1'b0;
                            flush <= 1'b1;
                            event_drop <= 1'b1;
                            event_resel <= 1'b1;
                        end else if (arb_won) begin
                            state <= SEQ_SELECT;
                            sel_start_pulse <= 1'b1;
                            sel_id <= select_target;
                            event_arb_won <= 1'b1;
                        end else if (arb_lost) begin
                            state <= SEQ_BACKOFF;
                            backoff_count <= '0;
                            flush <= 1'b1;
                            event_drop <= 1'b1;
                        end
                    end

                    SEQ_SELECT: begin
                        if (sel_done) begin
                            state <= SEQ_CONNECTED;
                            connected_target <= sel_id;
                            bus_busy_seen <= 1'b0;
                            event_sel_done <= 1'b1;
                        end else if (sel_timeout) begin
                            state <= SEQ_BACKOFF;
                            backoff_count <= '0;
                            flush <= 1'b1;
                            event_sel_timeout <= 1'b1;
                        end
                    end

                    SEQ_CONNECTED: begin
                        // bus_free may trail the connection event, so it ends
                        // the connection only after it was seen low
                        if (!bus_free) begin
                            bus_busy_seen <= 1'b1;
                        end
                        if (bus_free && bus_busy_seen) begin
                            state <= SEQ_IDLE;
                            event_disconnect <= 1'b1;
                        end
                    end

                    SEQ_BACKOFF: begin
                        if (resel) begin
                            state <= SEQ_CONNECTED;
                            connected_target <= resel_id;
                            bus_busy_seen <= 1'b0;
                            flush <= 1'b1;
                            event_drop <= 1'b1;
                            event_resel <= 1'b1;
                        end else begin
                            backoff_count <= backoff_count + 1'b1;
                            if (backoff_count == 2'd3) begin
                                state <= SEQ_IDLE;
                            end
                        end
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // start pulses stop at once under quiesce
    assign arb_start = arb_start_pulse && !quiesce;
    assign sel_start = sel_start_pulse && !quiesce;

    assign connected = state == SEQ_CONNECTED;
    assign frame_allowed = state == SEQ_IDLE || state == SEQ_BACKOFF;
    assign bus_ready = operating;
    assign bus_reset_active = state == SEQ_RESET || state == SEQ_RESET_WAIT;

endmodule
