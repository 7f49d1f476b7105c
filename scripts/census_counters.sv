`timescale 1ns/1ps
// Write and access counters of the slice's storage in the slice bench's power workload
module census_counters;

    // window: from 0 to +census_to_ns, the end of the workload's traffic
    real to_ns;
    string out_file;
    integer handle;
    bit counting = 1'b1;

    initial begin
        if (!$value$plusargs("census_to_ns=%f", to_ns)) begin
            $fatal(1, "census_counters: +census_to_ns is not given");
        end
        if (!$value$plusargs("census_out=%s", out_file)) begin
            $fatal(1, "census_counters: +census_out is not given");
        end
        // an edge at exactly to_ns still counts, as in the activity window
        #(to_ns + 0.001);
        counting = 1'b0;
        write_counts();
    end

    // Clock edges of the bench and of each unit's clock. The units behind a root gate see only
    // the gate's edges, and a write happens only at such an edge.
    longint cycles = 0;
    longint bufwr_edges = 0;
    longint order_edges = 0;
    longint reader_edges = 0;
    longint ctx_edges = 0;
    longint store_edges = 0;

    always @(posedge kells_slice_tb.clk) if (counting) cycles++;
    always @(posedge kells_slice_tb.dut.u_bufwr.clk) if (counting) bufwr_edges++;
    always @(posedge kells_slice_tb.dut.u_order.clk) if (counting) order_edges++;
    always @(posedge kells_slice_tb.dut.u_reader.clk) if (counting) reader_edges++;
    always @(posedge kells_slice_tb.dut.u_ctx.clk) if (counting) ctx_edges++;
    always @(posedge kells_slice_tb.dut.u_infifo.store_clk) if (counting) store_edges++;

    // cycles of reset, in which every bit of the descriptor free map is written
    longint reset_cycles = 0;
    always @(posedge kells_slice_tb.dut.u_order.clk) if (counting && kells_slice_tb.dut.u_order.rst) reset_cycles++;

    // Macros: edges, edges with ce, edges with ce and we
    localparam integer MACROS = 7;
    longint macro_ce [0:MACROS-1];
    longint macro_write [0:MACROS-1];
    string macro_name [0:MACROS-1] = '{"u_bufwr.u_bank0", "u_bufwr.u_bank1", "u_bufwr.u_bank2",
                                       "u_bufwr.u_bank3", "u_ctx.u_way0", "u_ctx.u_way1",
                                       "u_order.u_pool"};

    task automatic macro_access(input integer index, input bit ce, input bit we);
        if (counting && ce) begin
            macro_ce[index]++;
            if (we) begin
                macro_write[index]++;
            end
        end
    endtask

    always @(posedge kells_slice_tb.dut.u_bufwr.u_bank0.clk)
        macro_access(0, kells_slice_tb.dut.u_bufwr.u_bank0.ce, kells_slice_tb.dut.u_bufwr.u_bank0.we);
    always @(posedge kells_slice_tb.dut.u_bufwr.u_bank1.clk)
        macro_access(1, kells_slice_tb.dut.u_bufwr.u_bank1.ce, kells_slice_tb.dut.u_bufwr.u_bank1.we);
    always @(posedge kells_slice_tb.dut.u_bufwr.u_bank2.clk)
        macro_access(2, kells_slice_tb.dut.u_bufwr.u_bank2.ce, kells_slice_tb.dut.u_bufwr.u_bank2.we);
    always @(posedge kells_slice_tb.dut.u_bufwr.u_bank3.clk)
        macro_access(3, kells_slice_tb.dut.u_bufwr.u_bank3.ce, kells_slice_tb.dut.u_bufwr.u_bank3.we);
    always @(posedge kells_slice_tb.dut.u_ctx.u_way0.clk)
        macro_access(4, kells_slice_tb.dut.u_ctx.u_way0.ce, kells_slice_tb.dut.u_ctx.u_way0.we);
    always @(posedge kells_slice_tb.dut.u_ctx.u_way1.clk)
        macro_access(5, kells_slice_tb.dut.u_ctx.u_way1.ce, kells_slice_tb.dut.u_ctx.u_way1.we);
    always @(posedge kells_slice_tb.dut.u_order.u_pool.clk)
        macro_access(6, kells_slice_tb.dut.u_order.u_pool.ce, kells_slice_tb.dut.u_order.u_pool.we);

    // Register banks: writes per word, sampled with the condition that loads the word.
    // A bank of 256 words may take two writes at different words in one cycle.
    localparam integer NEXT_BLK = 0;
    localparam integer SHORT_MAP = 1;
    localparam integer FREE_MAP = 2;
    localparam integer SHADOW0 = 3;
    localparam integer SHADOW1 = 4;
    localparam integer COMMAND = 5;
    localparam integer FETCH_QUEUE = 6;
    localparam integer WRITE_QUEUE = 7;
    localparam integer READER_QUEUE = 8;
    localparam integer READER_QUEUE_TAIL = 9;
    localparam integer READER_QUEUE_CC = 10;
    localparam integer OUT_FIFO = 11;
    localparam integer FREE_FIFO = 12;
    localparam integer BEAT_MEM = 13;
    localparam integer META_MEM = 14;
    localparam integer SLOT = 15;
    localparam integer WALK = 16;
    localparam integer SNOOP_WORD = 17;
    localparam integer SNOOP_TAG = 18;
    localparam integer BANKS = 19;

    string bank_name [0:BANKS-1] = '{"u_bufwr.next_blk", "u_bufwr.short_map", "u_order.free_map",
                                     "u_ctx.shadow0", "u_ctx.shadow1", "u_order.command",
                                     "u_order.fetch_queue", "u_order.write_queue", "u_reader.queue",
                                     "u_reader.queue_tail", "u_reader.queue_cc", "u_reader.out_fifo",
                                     "u_reader.free_fifo", "u_infifo.beat_mem", "u_infifo.meta_mem",
                                     "u_ctx.slot", "u_ctx.walk", "u_bufwr.sn_word", "u_bufwr.snoop"};
    integer bank_words [0:BANKS-1] = '{256, 256, 256, 256, 256, 8, 3, 2, 8, 8, 8, 8, 4, 7, 3, 4, 4, 3, 1};
    longint writes [0:BANKS-1][0:255];

    // writer: next-block table, short map, copy of the first words
    always @(posedge kells_slice_tb.dut.u_bufwr.clk) begin : writer_unit
        bit [255:0] short_write;
        if (counting) begin
            if (kells_slice_tb.dut.u_bufwr.link_write) begin
                writes[NEXT_BLK][kells_slice_tb.dut.u_bufwr.link_addr]++;
            end
            short_write = '0;
            if (kells_slice_tb.dut.u_bufwr.init_step) begin
                short_write[kells_slice_tb.dut.u_bufwr.init_count[7:0]] = 1'b1;
            end
            if (kells_slice_tb.dut.u_bufwr.free_accept) begin
                short_write[kells_slice_tb.dut.u_bufwr.free_first] = 1'b1;
            end
            if (kells_slice_tb.dut.u_bufwr.tail_pending & kells_slice_tb.dut.u_bufwr.tail_stored
                & kells_slice_tb.dut.u_bufwr.tail_short) begin
                short_write[kells_slice_tb.dut.u_bufwr.frame_first] = 1'b1;
            end
            for (int word = 0; word < 256; word++) begin
                writes[SHORT_MAP][word] += short_write[word];
            end
            if (kells_slice_tb.dut.u_bufwr.snoop_word) begin
                writes[SNOOP_WORD][(kells_slice_tb.dut.u_bufwr.word_count[1:0] > 2) ? 2
                           : kells_slice_tb.dut.u_bufwr.word_count[1:0]]++;
            end
            if (kells_slice_tb.dut.u_bufwr.first_frag & ~kells_slice_tb.dut.u_bufwr.sn_hold) begin
                writes[SNOOP_TAG][0]++;
            end
        end
    end

    // ordering engine: descriptor free map, command queue, fetch and write queues
    always @(posedge kells_slice_tb.dut.u_order.clk) begin : order_unit
        bit [255:0] free_write;
        bit shift;
        int load;
        if (counting) begin
            free_write = kells_slice_tb.dut.u_order.free_clear | kells_slice_tb.dut.u_order.free_set_reader
                         | kells_slice_tb.dut.u_order.free_set_own | {256{kells_slice_tb.dut.u_order.rst}};
            for (int word = 0; word < 256; word++) begin
                writes[FREE_MAP][word] += free_write[word];
            end
            if (kells_slice_tb.dut.u_order.oc_valid) begin
                writes[COMMAND][kells_slice_tb.dut.u_order.write_ptr]++;
            end
            shift = kells_slice_tb.dut.u_order.emit & kells_slice_tb.dut.u_order.emit_piece;
            load = -1;
            if (kells_slice_tb.dut.u_order.fetch_wait & kells_slice_tb.dut.u_order.walking) begin
                load = int'(kells_slice_tb.dut.u_order.queue_count) - int'(shift);
            end
            for (int word = 0; word < 3; word++) begin
                if ((shift && word < 2) || load == word) begin
                    writes[FETCH_QUEUE][word]++;
                end
            end
            if (kells_slice_tb.dut.u_order.write_pop
                | (kells_slice_tb.dut.u_order.write_push & ~kells_slice_tb.dut.u_order.write_slot[0])) begin
                writes[WRITE_QUEUE][0]++;
            end
            if (kells_slice_tb.dut.u_order.write_push & kells_slice_tb.dut.u_order.write_slot[0]) begin
                writes[WRITE_QUEUE][1]++;
            end
        end
    end

    // reader: completion queue by field group, output FIFO, chain-free FIFO
    always @(posedge kells_slice_tb.dut.u_reader.clk) begin : reader_unit
        bit [7:0] any_write;
        bit [7:0] tail_write;
        bit [7:0] cc_write;
        if (counting) begin
            any_write = '0;
            tail_write = '0;
            cc_write = '0;
            if (kells_slice_tb.dut.u_reader.cc_valid) begin
                any_write[kells_slice_tb.dut.u_reader.queue_write] = 1'b1;
                tail_write[kells_slice_tb.dut.u_reader.queue_write] = 1'b1;
                cc_write[kells_slice_tb.dut.u_reader.queue_write] = 1'b1;
            end
            if (kells_slice_tb.dut.u_reader.wc_valid) begin
                any_write[kells_slice_tb.dut.u_reader.slot_wc] = 1'b1;
                tail_write[kells_slice_tb.dut.u_reader.slot_wc] = 1'b1;
            end
            if (kells_slice_tb.dut.u_reader.bp_valid) begin
                any_write[kells_slice_tb.dut.u_reader.slot_bp] = 1'b1;
            end
            for (int word = 0; word < 8; word++) begin
                writes[READER_QUEUE][word] += any_write[word];
                writes[READER_QUEUE_TAIL][word] += tail_write[word];
                writes[READER_QUEUE_CC][word] += cc_write[word];
            end
            if (kells_slice_tb.dut.u_reader.push_valid) begin
                writes[OUT_FIFO][kells_slice_tb.dut.u_reader.out_write]++;
            end
            if (kells_slice_tb.dut.u_reader.free_push) begin
                writes[FREE_FIFO][kells_slice_tb.dut.u_reader.free_write]++;
            end
        end
    end

    // input FIFO storage, on the FIFO's own gated clock
    always @(posedge kells_slice_tb.dut.u_infifo.store_clk) begin
        if (counting && kells_slice_tb.dut.u_infifo.take_input) begin
            writes[BEAT_MEM][kells_slice_tb.dut.u_infifo.write_ptr]++;
            if (kells_slice_tb.dut.u_infifo.in_sof) begin
                writes[META_MEM][kells_slice_tb.dut.u_infifo.meta_write_ptr]++;
            end
        end
    end

    // context pipeline: header queue, open walks, and the shadow signatures that only
    // assertions read
    always @(posedge kells_slice_tb.dut.u_ctx.clk) begin : context_unit
        bit [255:0] way0_write;
        bit [255:0] way1_write;
        if (counting) begin
            for (int word = 0; word < 4; word++) begin
                if (kells_slice_tb.dut.u_ctx.queue_push & kells_slice_tb.dut.u_ctx.free_slot[word]) begin
                    writes[SLOT][word]++;
                end
            end
            if (kells_slice_tb.dut.u_ctx.walk_start) begin
                writes[WALK][kells_slice_tb.dut.u_ctx.walks_started[1:0]]++;
            end
            way0_write = '0;
            way1_write = '0;
            if (kells_slice_tb.dut.u_ctx.clearing) begin
                way0_write[kells_slice_tb.dut.u_ctx.clear_set] = 1'b1;
                way1_write[kells_slice_tb.dut.u_ctx.clear_set] = 1'b1;
            end
            if (kells_slice_tb.dut.u_ctx.u_valid & kells_slice_tb.dut.u_ctx.u_write) begin
                if (kells_slice_tb.dut.u_ctx.u_way) begin
                    way1_write[kells_slice_tb.dut.u_ctx.u_set] = 1'b1;
                end else begin
                    way0_write[kells_slice_tb.dut.u_ctx.u_set] = 1'b1;
                end
            end
            if (kells_slice_tb.dut.u_ctx.expired0) begin
                way0_write[kells_slice_tb.dut.u_ctx.c_set] = 1'b1;
            end
            if (kells_slice_tb.dut.u_ctx.expired1) begin
                way1_write[kells_slice_tb.dut.u_ctx.c_set] = 1'b1;
            end
            if (kells_slice_tb.dut.u_ctx.or_write) begin
                if (kells_slice_tb.dut.u_ctx.or_way) begin
                    way1_write[kells_slice_tb.dut.u_ctx.or_set] = 1'b1;
                end else begin
                    way0_write[kells_slice_tb.dut.u_ctx.or_set] = 1'b1;
                end
            end
            for (int word = 0; word < 256; word++) begin
                writes[SHADOW0][word] += way0_write[word];
                writes[SHADOW1][word] += way1_write[word];
            end
        end
    end

    // One line per figure: window END_NS CYCLES, clock NAME EDGES, reset UNIT CYCLES,
    // macro NAME CE WRITES, bank NAME WORD WRITES
    task automatic write_counts();
        handle = $fopen(out_file, "w");
        if (handle == 0) begin
            $fatal(1, "census_counters: can't write %s", out_file);
        end
        $fdisplay(handle, "window\t%0.1f\t%0d", to_ns, cycles);
        $fdisplay(handle, "clock\tclk\t%0d", cycles);
        $fdisplay(handle, "clock\tu_bufwr\t%0d", bufwr_edges);
        $fdisplay(handle, "clock\tu_order\t%0d", order_edges);
        $fdisplay(handle, "clock\tu_reader\t%0d", reader_edges);
        $fdisplay(handle, "clock\tu_ctx\t%0d", ctx_edges);
        $fdisplay(handle, "clock\tu_infifo.store\t%0d", store_edges);
        $fdisplay(handle, "reset\tu_order\t%0d", reset_cycles);
        for (int index = 0; index < MACROS; index++) begin
            $fdisplay(handle, "macro\t%s\t%0d\t%0d", macro_name[index], macro_ce[index], macro_write[index]);
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int word = 0; word < bank_words[bank]; word++) begin
                $fdisplay(handle, "bank\t%s\t%0d\t%0d", bank_name[bank], word, writes[bank][word]);
            end
        end
        $fclose(handle);
        $display("census_counters: %0d cycles to %0.1f ns written to %s", cycles, to_ns, out_file);
    endtask

endmodule

bind kells_slice_tb census_counters u_census ();
