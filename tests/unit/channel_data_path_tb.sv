// Unit bench of the channel data path: command and data IUs out, L_Q, data and
// status IUs in, with a behavioral model of the two FIFO macros.

`timescale 1ns / 1ps

module channel_data_path_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         quiesce = 1'b0;

    logic [31:0]  xcvr_rx_data = '0;
    logic [3:0]   xcvr_rx_parity = '0;
    logic [7:0]   xcvr_req_count = '0;
    logic [2:0]   xcvr_phase = 3'b111;
    logic         xcvr_bus_free = 1'b1;
    logic         xcvr_bus_reset_in = 1'b0;
    logic         xcvr_arb_won = 1'b0;
    logic         xcvr_arb_lost = 1'b0;
    logic         xcvr_sel_done = 1'b0;
    logic         xcvr_sel_timeout = 1'b0;
    logic         xcvr_resel = 1'b0;
    logic [3:0]   xcvr_resel_id = '0;
    logic         link_arb_start = 1'b0;
    logic         link_qas = 1'b0;
    logic [3:0]   link_own_id = 4'd7;
    logic         link_sel_start = 1'b0;
    logic [3:0]   link_sel_id = '0;
    logic [7:0]   link_xfer_period = '0;
    logic         link_xfer_wide = 1'b0;
    logic         link_bus_reset_out = 1'b0;
    logic [31:0]  xcvr_tx_data;
    logic [3:0]   xcvr_tx_parity;
    logic [7:0]   xcvr_ack_count;
    logic         xcvr_arb_start, xcvr_qas, xcvr_sel_start, xcvr_xfer_wide, xcvr_bus_reset_out;
    logic [3:0]   xcvr_own_id, xcvr_sel_id;
    logic [7:0]   xcvr_xfer_period;

    logic [31:0]  host_wr_data = '0;
    logic         host_wr_valid = 1'b0;
    logic         host_wr_ready;
    logic [31:0]  host_rd_data;
    logic         host_rd_valid;
    logic         host_rd_ready = 1'b0;

    logic         link_bus_free, link_bus_reset_in, link_arb_won, link_arb_lost, link_sel_done;
    logic         link_sel_timeout, link_resel;
    logic [3:0]   link_resel_id;
    logic [2:0]   link_phase;

    logic         connected = 1'b0;
    logic [7:0]   offset = 8'd16;
    logic         nexus_req = 1'b0;
    logic         nexus_write = 1'b0;
    logic [3:0]   nexus_lun = '0;
    logic [7:0]   nexus_offset = '0;
    logic         frame_cmd_valid = 1'b0;
    logic         frame_cmd_ready;
    logic [7:0]   frame_cmd_tag = '0;
    logic [3:0]   frame_cmd_lun = '0;
    logic [1:0]   frame_cmd_attr = '0;
    logic [7:0]   frame_cmd_tmf = '0;
    logic [19:0]  frame_cmd_length = '0;
    logic [127:0] frame_cmd_cdb = '0;
    logic         out_iu_valid = 1'b0;
    logic         out_iu_ready;
    logic [15:0]  out_iu_length = '0;
    logic [1:0]   out_iu_align = '0;
    logic [14:0]  out_iu_words = '0;
    logic         lq_reply_valid = 1'b0;
    logic         lq_reply_accept = 1'b0;
    logic         lq_reply_clear = 1'b0;
    logic [3:0]   lq_room = 4'd8;
    logic         in_release_valid = 1'b0;
    logic [15:0]  in_release_length = '0;
    logic [1:0]   in_release_align = '0;
    logic [14:0]  in_release_words = '0;
    logic         flush = 1'b0;

    logic         lq_valid;
    logic [7:0]   lq_type, lq_tag;
    logic [3:0]   lq_lun;
    logic [23:0]  lq_length;
    logic         lq_crc_ok, status_valid, status_ok, data_in_done, data_in_crc_error;
    logic [7:0]   status_code;
    logic         data_in_parity_error, data_out_done, cmd_out_done, protocol_error;
    logic         parity_error_event, crc_error_event, out_burst_idle, in_burst_started;
    logic [3:0]   connected_target = 4'd3;
    logic [3:0]   lq_target;
    logic         store_busy, store_blocked;

    logic         fifo_out_wr_en, fifo_out_rd_en, fifo_in_wr_en, fifo_in_rd_en;
    logic [7:0]   fifo_out_wr_addr, fifo_out_rd_addr, fifo_in_wr_addr, fifo_in_rd_addr;
    logic [31:0]  fifo_out_wr_data, fifo_in_wr_data;
    logic [31:0]  fifo_out_rd_data, fifo_in_rd_data;

    int errors = 0;

    always #5 clk = ~clk;

    channel_data_path dut (.*);

    // Handshakes sample ready at the falling edge, so a beat moves at the
    // rising edge that follows.

    // FIFO macros: read data appears after the read edge
    logic [31:0] memory_out [256];
    logic [31:0] memory_in  [256];

    always @(posedge clk) begin
        if (fifo_out_wr_en) memory_out[fifo_out_wr_addr] <= fifo_out_wr_data;
        if (fifo_out_rd_en) fifo_out_rd_data <= memory_out[fifo_out_rd_addr];
        if (fifo_in_wr_en) memory_in[fifo_in_wr_addr] <= fifo_in_wr_data;
        if (fifo_in_rd_en) fifo_in_rd_data <= memory_in[fifo_in_rd_addr];
    end

    // reference iuCRC, byte by byte
    function automatic logic [31:0] crc_bytes(input logic [7:0] bytes [$]);
        logic [31:0] crc = 32'hFFFF_FFFF;
        foreach (bytes[k]) begin
            crc = crc ^ {24'd0, bytes[k]};
            for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [3:0] odd_parity(input logic [31:0] word);
        for (int i = 0; i < 4; i++) odd_parity[i] = ~(^word[8*i +: 8]);
    endfunction

    // IU bytes to words, padded, CRC last
    function automatic void frame(input logic [7:0] bytes [$], ref logic [31:0] words [$]);
        logic [7:0] padded [$];
        padded = bytes;
        while (padded.size() % 4 != 0) padded.push_back(8'h00);
        for (int k = 0; k < padded.size(); k += 4)
            words.push_back({padded[k+3], padded[k+2], padded[k+1], padded[k]});
        words.push_back(crc_bytes(padded));
    endfunction

    // transceiver model
    logic        target_out = 1'b0;
    logic        target_in = 1'b0;
    int          target_total = 0;
    int          target_sent = 0;
    logic [31:0] target_words [$];
    logic [31:0] received [$];
    logic [7:0]  ack_last = 0;
    int          first_cycle = -1;
    int          last_cycle = -1;
    int          cycle = 0;
    int          max_loop = 0;
    int          req_time [256];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        ack_last <= xcvr_ack_count;
        if (xcvr_ack_count == ack_last + 8'd1) begin
            if (first_cycle < 0) first_cycle = cycle;
            last_cycle = cycle;
            if (cycle - req_time[xcvr_ack_count] + 1 > max_loop) max_loop = cycle - req_time[xcvr_ack_count] + 1;
            if (target_out) received.push_back(xcvr_tx_data);
            if (target_out && xcvr_tx_parity != odd_parity(xcvr_tx_data)) begin
                $display("ERROR tx parity");
                errors++;
            end
        end
        if ((target_out || target_in) && target_sent < target_total
            && 8'(xcvr_req_count - xcvr_ack_count) < offset) begin
            xcvr_req_count <= xcvr_req_count + 8'd1;
            req_time[xcvr_req_count + 8'd1] = cycle + 1;
            if (target_in) begin
                xcvr_rx_data   <= target_words[target_sent];
                xcvr_rx_parity <= odd_parity(target_words[target_sent]);
            end
            target_sent++;
        end
    end

    // control model for DATA IN answers
    int          reply_delay = 4;
    logic        reply_accept = 1'b1;
    logic        reply_scripted = 1'b0;
    int          reply_countdown = -1;
    logic        reply_value;

    always @(posedge clk) begin
        lq_reply_valid <= 1'b0;
        if (lq_valid && !reply_scripted) begin
            reply_countdown = reply_delay;
            reply_value = reply_accept & (lq_type == 8'h02);
        end
        if (reply_countdown == 0) begin
            lq_reply_valid  <= 1'b1;
            lq_reply_accept <= reply_value;
        end
        if (reply_countdown >= 0) reply_countdown--;
    end

    // A rollback moves the write pointer back, so a word written in the same
    // cycle would be lost.
    always @(posedge clk) begin
        if (rst_n && dut.in_write && dut.in_rollback) begin
            $display("ERROR refusal: a word written in the cycle of a rollback");
            errors++;
        end
    end

    // host write model, with gaps
    logic [31:0] write_words [$];
    int          write_gap = 0;

    always @(posedge clk) begin
        if (host_wr_valid && host_wr_ready) void'(write_words.pop_front());
        if (!(host_wr_valid && !host_wr_ready)) begin
            if (write_words.size() > 0 && $urandom_range(99) >= write_gap) begin
                host_wr_valid <= 1'b1;
                host_wr_data  <= write_words[0];
            end else begin
                host_wr_valid <= 1'b0;
            end
        end
    end

    // host read model
    logic [31:0] host_words [$];
    int          ready_percent = 100;

    always @(posedge clk) begin
        if (host_rd_valid && host_rd_ready) host_words.push_back(host_rd_data);
        host_rd_ready <= ($urandom_range(99) < ready_percent);
    end

    // The initial block drives 1 ns after the rising edge, so the design
    // never sees a change at the edge that samples it.
    task automatic wait_cycles(input int n);
        repeat (n) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic connect(input logic [2:0] phase);
        xcvr_bus_free <= 1'b0;
        xcvr_phase    <= phase;
        connected     <= 1'b1;
        wait_cycles(2);
    endtask

    task automatic disconnect();
        wait_cycles(2);
        wait (target_sent == target_total);
        wait (xcvr_ack_count == xcvr_req_count);
        wait_cycles(2);
        target_out    <= 1'b0;
        target_in     <= 1'b0;
        xcvr_bus_free <= 1'b1;
        xcvr_req_count <= 8'd0;
        connected     <= 1'b0;
        wait_cycles(3);
    endtask

    // A long phase must run at one word per cycle with every ACK within four
    // cycles of its REQ.
    task automatic report_stream(input string name, input int words);
        int permille;
        permille = 1000 * words / (last_cycle - first_cycle + 1);
        $display("FIGURE %s_permille %0d credit_loop_cycles %0d", name, permille, max_loop);
        if (permille < 1000 || max_loop > 4) begin
            $display("ERROR %s stream", name);
            errors++;
        end
    endtask

    task automatic check_words(input string name, input logic [31:0] expected [$]);
        if (received.size() != expected.size()) begin
            $display("ERROR %s: %0d words, expected %0d", name, received.size(), expected.size());
            errors++;
        end
        foreach (expected[i]) begin
            if (i < received.size() && received[i] !== expected[i]) begin
                $display("ERROR %s word %0d: %08h, expected %08h", name, i, received[i], expected[i]);
                errors++;
            end
        end
    endtask

    // command: L_Q and command IU
    task automatic test_command();
        logic [7:0]  bytes [$];
        logic [31:0] expected [$];
        frame_cmd_tag    <= 8'h5A;
        frame_cmd_lun    <= 4'd3;
        frame_cmd_attr   <= 2'd1;
        frame_cmd_tmf    <= 8'h00;
        frame_cmd_length <= 20'h12345;
        for (int i = 0; i < 16; i++) frame_cmd_cdb[8*i +: 8] <= 8'(8'h20 + i);
        frame_cmd_valid  <= 1'b1;
        do @(negedge clk); while (!frame_cmd_ready);
        wait_cycles(1);
        frame_cmd_valid <= 1'b0;
        bytes = '{8'h01, 8'h00, 8'h00, 8'h5A, 8'h00, 8'h03, 8'h00, 8'h00,
                  8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h18};
        frame(bytes, expected);
        bytes = '{8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h01, 8'h23, 8'h45};
        for (int i = 0; i < 16; i++) bytes.push_back(8'(8'h20 + i));
        frame(bytes, expected);
        wait_cycles(20);
        received.delete();
        connect(3'b000);
        target_total = 12;
        target_sent  = 0;
        target_out   <= 1'b1;
        disconnect();
        check_words("command", expected);
    endtask

    // data IU out of n bytes at host pointer offset align
    task automatic test_data_out(input int n, input int align, input int host_gap);
        logic [7:0]  host_bytes [$];
        logic [7:0]  bytes [$];
        logic [31:0] expected [$];
        int          w;
        w = (align + n + 3) / 4;
        for (int i = 0; i < 4 * w; i++) host_bytes.push_back(8'($urandom));
        for (int k = 0; k < n; k++) bytes.push_back(host_bytes[align + k]);
        frame(bytes, expected);
        out_iu_length <= 16'(n);
        out_iu_align  <= 2'(align);
        out_iu_words  <= 15'(w);
        out_iu_valid  <= 1'b1;
        do @(negedge clk); while (!out_iu_ready);
        wait_cycles(1);
        out_iu_valid <= 1'b0;
        received.delete();
        first_cycle = -1;
        max_loop = 0;
        write_gap = host_gap;
        for (int j = 0; j < w; j++)
            write_words.push_back({host_bytes[4*j+3], host_bytes[4*j+2], host_bytes[4*j+1], host_bytes[4*j]});
        wait_cycles(12);
        connect(3'b000);
        target_total = (n + 3) / 4 + 1;
        target_sent  = 0;
        target_out   <= 1'b1;
        disconnect();
        check_words($sformatf("data out n=%0d align=%0d", n, align), expected);
        if (n > 2000) report_stream("data_out", received.size());
    endtask

    // data IU out cut by a flush after some words
    task automatic test_data_out_flush(input int n, input int sent);
        int w;
        w = (n + 3) / 4;
        out_iu_length <= 16'(n);
        out_iu_align  <= 2'd0;
        out_iu_words  <= 15'(w);
        out_iu_valid  <= 1'b1;
        do @(negedge clk); while (!out_iu_ready);
        wait_cycles(1);
        out_iu_valid <= 1'b0;
        write_gap = 0;
        for (int j = 0; j < w; j++) write_words.push_back(32'hDEAD_0000 + j);
        wait_cycles(12);
        connect(3'b000);
        target_total = sent;
        target_sent  = 0;
        target_out   <= 1'b1;
        disconnect();
        flush <= 1'b1;
        wait_cycles(1);
        flush <= 1'b0;
        wait (write_words.size() == 0);
        wait_cycles(20);
        if (!out_burst_idle || dut.u_iu_framer.state != 0 || dut.out_count != 0) begin
            $display("ERROR flush out: burst %b framer %0d level %0d", out_burst_idle, dut.u_iu_framer.state, dut.out_count);
            errors++;
        end
    endtask

    // data IN: L_Q of type data and the data IU, read by the host
    task automatic test_data_in(input int n, input int align, input int ready, input logic accept, input int cut_words);
        logic [7:0]  bytes [$];
        logic [7:0]  lq [$];
        logic [31:0] words [$];
        int          w;
        int          count;
        w = (align + n + 3) / 4;
        for (int k = 0; k < n; k++) bytes.push_back(8'($urandom));
        lq = '{8'h02, 8'h00, 8'h00, 8'h33, 8'h00, 8'h05, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'(n >> 16), 8'(n >> 8), 8'(n)};
        frame(lq, words);
        frame(bytes, words);
        target_words = words;
        host_words.delete();
        ready_percent = ready;
        reply_accept = accept;
        first_cycle = -1;
        max_loop = 0;
        connect(3'b001);
        target_total = (cut_words >= 0) ? 5 + cut_words : words.size();
        target_sent  = 0;
        target_in    <= 1'b1;
        wait (lq_valid);
        if (lq_tag != 8'h33 || lq_lun != 4'd5 || lq_length != 24'(n) || !lq_crc_ok) begin
            $display("ERROR L_Q fields %h %h %h %b", lq_tag, lq_lun, lq_length, lq_crc_ok);
            errors++;
        end
        if (accept) begin
            wait_cycles(6);
            in_release_length <= 16'(n);
            in_release_align  <= 2'(align);
            in_release_words  <= 15'(w);
            in_release_valid  <= 1'b1;
            wait_cycles(1);
            in_release_valid  <= 1'b0;
        end
        disconnect();
        if (cut_words >= 0) begin
            flush <= 1'b1;
            wait_cycles(1);
            flush <= 1'b0;
        end
        if (n > 2000 && ready == 100) report_stream("data_in", target_total);
        if (accept) begin
            count = 0;
            while (host_words.size() < w && count < 100000) begin
                wait_cycles(1);
                count++;
            end
            for (int j = 0; j < w; j++) begin
                for (int t = 0; t < 4; t++) begin
                    int k;
                    logic [7:0] want;
                    k = 4 * j + t - align;
                    want = (k >= 0 && k < n && (cut_words < 0 || k < 4 * cut_words)) ? bytes[k] : 8'h00;
                    if (j >= host_words.size() || host_words[j][8*t +: 8] !== want) begin
                        if (errors < 20) $display("ERROR data in n=%0d align=%0d word %0d lane %0d", n, align, j, t);
                        errors++;
                    end
                end
            end
        end
        wait_cycles(10);
        if (host_words.size() != (accept ? w : 0)) begin
            $display("ERROR data in: %0d host words, expected %0d", host_words.size(), accept ? w : 0);
            errors++;
        end
    endtask

    // status IU
    task automatic test_status();
        logic [7:0]  lq [$];
        logic [7:0]  status [$];
        logic [31:0] words [$];
        lq = '{8'h03, 8'h00, 8'h00, 8'h44, 8'h00, 8'h00, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h08};
        status = '{8'h00, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
        frame(lq, words);
        frame(status, words);
        target_words = words;
        connect(3'b001);
        target_total = words.size();
        target_sent  = 0;
        target_in    <= 1'b1;
        wait (status_valid);
        if (status_code != 8'h02 || !status_ok) begin
            $display("ERROR status %h %b", status_code, status_ok);
            errors++;
        end
        disconnect();
    endtask

    // two read IUs, the first refused as a word of the second is written
    // The refusal lands on word number late of the second IU (0 is its first
    // word), and the second is accepted answer_wait cycles later. Its words
    // went with the rollback, so it must come out as a cut IU of zero words.
    task automatic test_refusal_behind(input int n1, input int n2, input int late, input int answer_wait);
        logic [7:0]  bytes [$];
        logic [7:0]  lq [$];
        logic [31:0] words [$];
        int          w;
        int          count;
        string       name;
        name = $sformatf("refusal: n=%0d/%0d late=%0d answer=%0d", n1, n2, late, answer_wait);
        w = (n2 + 3) / 4;
        lq = '{8'h02, 8'h00, 8'h00, 8'h61, 8'h00, 8'h02, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'(n1 >> 16), 8'(n1 >> 8), 8'(n1)};
        frame(lq, words);
        for (int k = 0; k < n1; k++) bytes.push_back(8'($urandom));
        frame(bytes, words);
        lq = '{8'h02, 8'h00, 8'h00, 8'h62, 8'h00, 8'h02, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'(n2 >> 16), 8'(n2 >> 8), 8'(n2)};
        frame(lq, words);
        bytes.delete();
        for (int k = 0; k < n2; k++) bytes.push_back(8'($urandom_range(1, 255)));
        frame(bytes, words);
        target_words = words;
        host_words.delete();
        ready_percent = 100;
        reply_scripted = 1'b1;
        connect(3'b001);
        target_total = words.size();
        target_sent  = 0;
        target_in    <= 1'b1;

        // the second L_Q's last word, with the first IU ended and waiting
        count = 0;
        do begin
            wait_cycles(1);
            count++;
        end while (!(dut.u_iu_deframer.word_valid && dut.u_iu_deframer.parse == 2'd0
                     && dut.u_iu_deframer.index == 3'd4 && dut.u_iu_deframer.wait_count == 4'd1)
                   && count < 1000);
        repeat (late) wait_cycles(1);
        lq_reply_valid  <= 1'b1;
        lq_reply_accept <= 1'b0;
        wait_cycles(1);
        if (!(dut.u_iu_deframer.head_drop && dut.u_iu_deframer.body_word
              && dut.u_iu_deframer.written == (late > 0))) begin
            $display("ERROR case missed, %s: the refusal did not land on its word", name);
            errors++;
        end

        repeat (answer_wait) wait_cycles(1);
        lq_reply_valid  <= 1'b1;
        lq_reply_accept <= 1'b1;
        wait_cycles(1);
        in_release_length <= 16'(n2);
        in_release_align  <= 2'd0;
        in_release_words  <= 15'(w);
        in_release_valid  <= 1'b1;
        wait_cycles(1);
        in_release_valid  <= 1'b0;
        disconnect();
        reply_scripted = 1'b0;

        count = 0;
        while (host_words.size() < w && count < 2000) begin
            wait_cycles(1);
            count++;
        end
        wait_cycles(10);
        if (host_words.size() != w) begin
            $display("ERROR %s: %0d host words, expected %0d", name, host_words.size(), w);
            errors++;
        end
        foreach (host_words[j]) begin
            if (host_words[j] !== 32'd0) begin
                $display("ERROR %s: host word %0d is %08h, the cut IU must give 0", name, j, host_words[j]);
                errors++;
                break;
            end
        end
    endtask

    initial begin
        logic [7:0] digits [$];
        digits = '{8'h31, 8'h32, 8'h33, 8'h34};
        if (crc_bytes(digits) != 32'h9BE3E0A3) begin
            $display("ERROR reference CRC");
            errors++;
        end
        wait_cycles(3);
        rst_n <= 1'b1;
        wait_cycles(3);

        test_command();
        test_data_out(5, 2, 0);
        test_data_out(37, 3, 30);
        test_data_out(64, 0, 0);
        test_data_out(1, 3, 0);
        test_data_out(2, 3, 0);
        for (int i = 0; i < 20; i++) test_data_out($urandom_range(1, 300), $urandom_range(3), 20);
        offset = 8'd32;
        test_data_out(4000, 1, 0);
        test_data_out_flush(400, 20);
        test_data_out(77, 2, 0);
        offset = 8'd16;
        test_status();
        test_data_in(5, 2, 100, 1'b1, -1);
        test_data_in(37, 1, 50, 1'b1, -1);
        test_data_in(20, 0, 100, 1'b0, -1);
        test_data_in(9, 3, 100, 1'b1, -1);
        for (int i = 0; i < 20; i++) test_data_in($urandom_range(1, 600), $urandom_range(3), $urandom_range(20, 100), 1'b1, -1);
        offset = 8'd64;
        test_data_in(4000, 2, 100, 1'b1, -1);
        test_data_in(3000, 1, 30, 1'b1, -1);
        offset = 8'd16;
        test_data_in(400, 1, 60, 1'b1, 30);
        test_data_in(55, 3, 100, 1'b1, -1);
        test_data_in(400, 2, 100, 1'b1, 0);
        test_data_in(21, 0, 100, 1'b1, -1);
        offset = 8'd64;
        test_refusal_behind(8, 64, 0, 4);
        test_refusal_behind(8, 16, 0, 30);
        test_refusal_behind(12, 64, 2, 4);
        offset = 8'd16;
        test_data_in(33, 1, 100, 1'b1, -1);
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
