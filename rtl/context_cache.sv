// Active context cache of one channel.
//
// Each entry holds one task's context in flops behind its own clock gate.
// A lookup compares target and tag against every entry and registers the
// hit, and the entry is copied into the active register in the next cycle.
// Updates are made on the active register and stored into its entry a cycle
// later, so every entry loads from one bus. The ages form a permutation, so
// the victim is simply the entry of the highest age.

module context_cache #(
    parameter int CONTEXTS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // lookup, hit valid in the next cycle
    input  logic        lookup,
    input  logic [3:0]  lookup_target,
    input  logic [7:0]  lookup_tag,
    output logic        lookup_hit,
    input  logic        activate_hit,
    input  logic        invalidate_hit,

    // new context into the oldest entry
    input  logic        install,
    input  logic [3:0]  install_target,
    input  logic [7:0]  install_tag,
    input  logic [3:0]  install_lun,
    input  logic        install_read,
    input  logic [31:0] install_pointer,
    input  logic [19:0] install_remaining,
    input  logic [1:0]  install_errors,

    // active context updates
    input  logic        advance,
    input  logic [15:0] advance_length,
    input  logic        add_errors,
    input  logic [1:0]  new_errors,
    input  logic        deactivate,
    input  logic        invalidate_all,

    output logic        active_valid,
    output logic [3:0]  active_target,
    output logic [7:0]  active_tag,
    output logic [3:0]  active_lun,
    output logic        active_read,
    output logic [31:0] active_pointer,
    output logic [19:0] active_remaining,
    output logic [1:0]  active_errors
);

    localparam int AGE_BITS = $clog2(CONTEXTS);
    localparam logic [AGE_BITS-1:0] OLDEST = AGE_BITS'(CONTEXTS - 1);

    // context word: errors, read, lun, tag, target, remaining, pointer
    localparam int WIDTH = 71;

    logic [CONTEXTS-1:0] entry_valid;
    logic [WIDTH-1:0]    entry_hit_word [CONTEXTS];
    logic [AGE_BITS-1:0] entry_age      [CONTEXTS];
    logic [WIDTH-1:0]    active_word;

    logic [CONTEXTS-1:0] match;
    logic [CONTEXTS-1:0] hit_vector;
    logic [CONTEXTS-1:0] victim;
    logic [CONTEXTS-1:0] active_entry;
    logic                store_pending;
    logic                install_pending;
    logic                take_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_vector <= '0;
        end else if (lookup) begin
            hit_vector <= match;
        end else if (install) begin
            // an installed entry counts as the hit, for a completion that follows
            hit_vector <= victim;
        end
    end

    assign lookup_hit = |hit_vector;
    assign take_hit = activate_hit && lookup_hit;

    // victim is the oldest entry
    always_comb begin
        for (int i = 0; i < CONTEXTS; i++) begin
            victim[i] = entry_age[i] == OLDEST;
        end
    end

    // age order
    logic [CONTEXTS-1:0] touch;
    logic [CONTEXTS-1:0] drop;
    logic [AGE_BITS-1:0] touch_age;
    logic [AGE_BITS-1:0] drop_age;

    always_comb begin
        touch = '0;
        if (take_hit) begin
            touch = hit_vector;
        end else if (install) begin
            touch = victim;
        end
        drop = invalidate_hit ? hit_vector : '0;
        touch_age = '0;
        drop_age = '0;
        for (int i = 0; i < CONTEXTS; i++) begin
            if (touch[i]) begin
                touch_age = touch_age | entry_age[i];
            end
            if (drop[i]) begin
                drop_age = drop_age | entry_age[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < CONTEXTS; i++) begin
                entry_age[i] <= AGE_BITS'(i);
            end
        end else if (|touch) begin
            for (int i = 0; i < CONTEXTS; i++) begin
                if (touch[i]) begin
                    entry_age[i] <= '0;
                end else if (entry_age[i] < touch_age) begin
                    entry_age[i] <= entry_age[i] + 1'b1;
                end
            end
        end else if (|drop) begin
            for (int i = 0; i < CONTEXTS; i++) begin
                if (drop[i]) begin
                    entry_age[i] <= OLDEST;
                end else if (entry_age[i] > drop_age) begin
                    entry_age[i] <= entry_age[i] - 1'b1;
                end
            end
        end
    end

    // valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else if (invalidate_all) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= (entry_valid & ~drop) | (install_pending ? active_entry : '0);
        end
    end

    // active register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_valid <= 1'b0;
            active_entry <= '0;
            store_pending <= 1'b0;
            install_pending <= 1'b0;
        end else begin
            store_pending <= install || advance || add_errors;
            install_pending <= install;
            if (install) begin
                active_valid <= 1'b1;
                active_entry <= victim;
            end else if (take_hit) begin
                active_valid <= 1'b1;
                active_entry <= hit_vector;
            end else if (invalidate_all || deactivate || |(drop & active_entry)) begin
                active_valid <= 1'b0;
            end
        end
    end

    logic [WIDTH-1:0] hit_word;
    logic [3:0]       hit_target;
    logic [7:0]       hit_tag;
    logic [3:0]       hit_lun;
    logic             hit_read;
    logic [31:0]      hit_pointer;
    logic [19:0]      hit_remaining;
    logic [1:0]       hit_errors;

    always_comb begin
        hit_word = '0;
        for (int i = 0; i < CONTEXTS; i++) begin
            hit_word = hit_word | entry_hit_word[i];
        end
    end

    assign {hit_errors, hit_read, hit_lun, hit_tag, hit_target, hit_remaining, hit_pointer} = hit_word;
    assign active_word = {active_errors, active_read, active_lun, active_tag, active_target,
                          active_remaining, active_pointer};

    always_ff @(posedge clk) begin
        if (install) begin
            active_target <= install_target;
            active_tag <= install_tag;
            active_lun <= install_lun;
            active_read <= install_read;
            active_pointer <= install_pointer;
            active_remaining <= install_remaining;
            active_errors <= install_errors;
        end else if (take_hit) begin
            active_target <= hit_target;
            active_tag <= hit_tag;
            active_lun <= hit_lun;
            active_read <= hit_read;
            active_pointer <= hit_pointer;
            active_remaining <= hit_remaining;
            active_errors <= hit_errors;
        end else if (advance) begin
            active_pointer <= active_pointer + 32'(advance_length);
            active_remaining <= active_remaining - 20'(advance_length);
        end else if (add_errors) begin
            active_errors <= active_errors | new_errors;
        end
    end

    // entries load from the active register
    for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (store_pending && active_entry[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= active_word;
        end

        // word[55:52] is the target, word[63:56] the tag
        assign match[i] = entry_valid[i] && word[63:52] == {lookup_tag, lookup_target};
        assign entry_hit_word[i] = hit_vector[i] ? word : '0;
    end

endmodule
