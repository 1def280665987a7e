`timescale 1ns/1ps
module doorbell_order_tb;

  localparam int NP_LIMIT = 6;            // non-posted requests in flight, below the 8 of the parser
  localparam int DRAIN_LIMIT = 20000;     // hclk cycles
  localparam int REPORT_LIMIT = 12;

  // CLOCKS AND PORTS
  logic         pclk5 = 1'b0;
  logic         pclk4 = 1'b0;
  logic         fclk = 1'b0;
  logic         rate_gen5 = 1'b1;
  logic         por_n = 1'b0;
  logic         hrst_n = 1'b1;
  logic         frst_n = 1'b1;

  logic         tl_rq_valid = 1'b0;
  logic         tl_rq_sop = 1'b0;
  logic         tl_rq_eop = 1'b0;
  logic [127:0] tl_rq_hdr = '0;
  logic [255:0] tl_rq_data = '0;
  logic         tl_rq_ready;
  logic         tl_cpl_valid;
  logic         tl_cpl_sop;
  logic         tl_cpl_eop;
  logic [95:0]  tl_cpl_hdr;
  logic [255:0] tl_cpl_data;
  logic         axs_awready;
  logic         axs_wready;
  logic         axs_bvalid;
  logic [3:0]   axs_bid;
  logic [1:0]   axs_bresp;
  logic         axs_arvalid = 1'b0;
  logic         axs_arready;
  logic [3:0]   axs_arid = '0;
  logic [14:0]  axs_araddr = '0;
  logic         axs_rvalid;
  logic [3:0]   axs_rid;
  logic [255:0] axs_rdata;
  logic [1:0]   axs_rresp;
  logic         axs_rlast;
  logic         db_valid;
  logic         db_ready = 1'b1;
  logic [3:0]   db_queue;
  logic [15:0]  db_tail;
  logic         axm_awvalid;
  logic [3:0]   axm_awid;
  logic [47:0]  axm_awaddr;
  logic [7:0]   axm_awlen;
  logic [2:0]   axm_awsize;
  logic [1:0]   axm_awburst;
  logic         axm_wvalid;
  logic [255:0] axm_wdata;
  logic [31:0]  axm_wstrb;
  logic         axm_wlast;
  logic         axm_bready;
  logic         pf_flush_done;
  logic         pf_flush_err;
  logic [15:0]  scan_out;

  always #0.5 pclk5 = ~pclk5;
  always #1.0 pclk4 = ~pclk4;
  always #0.625 fclk = ~fclk;

  durban_cmb dut (
    .pclk5         (pclk5),
    .pclk4         (pclk4),
    .rate_gen5     (rate_gen5),
    .hrst_n        (hrst_n),
    .tl_rq_valid   (tl_rq_valid),
    .tl_rq_ready   (tl_rq_ready),
    .tl_rq_sop     (tl_rq_sop),
    .tl_rq_eop     (tl_rq_eop),
    .tl_rq_hdr     (tl_rq_hdr),
    .tl_rq_data    (tl_rq_data),
    .tl_cpl_valid  (tl_cpl_valid),
    .tl_cpl_ready  (1'b1),
    .tl_cpl_sop    (tl_cpl_sop),
    .tl_cpl_eop    (tl_cpl_eop),
    .tl_cpl_hdr    (tl_cpl_hdr),
    .tl_cpl_data   (tl_cpl_data),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .axs_awvalid   (1'b0),
    .axs_awready   (axs_awready),
    .axs_awid      (4'd0),
    .axs_awaddr    (15'd0),
    .axs_awlen     (8'd0),
    .axs_awsize    (3'd5),
    .axs_awburst   (2'b01),
    .axs_wvalid    (1'b0),
    .axs_wready    (axs_wready),
    .axs_wdata     (256'd0),
    .axs_wstrb     (32'd0),
    .axs_wlast     (1'b0),
    .axs_bvalid    (axs_bvalid),
    .axs_bready    (1'b1),
    .axs_bid       (axs_bid),
    .axs_bresp     (axs_bresp),
    .axs_arvalid   (axs_arvalid),
    .axs_arready   (axs_arready),
    .axs_arid      (axs_arid),
    .axs_araddr    (axs_araddr),
    .axs_arlen     (8'd0),
    .axs_arsize    (3'd5),
    .axs_arburst   (2'b01),
    .axs_rvalid    (axs_rvalid),
    .axs_rready    (1'b1),
    .axs_rid       (axs_rid),
    .axs_rdata     (axs_rdata),
    .axs_rresp     (axs_rresp),
    .axs_rlast     (axs_rlast),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_queue      (db_queue),
    .db_tail       (db_tail),
    .axm_awvalid   (axm_awvalid),
    .axm_awready   (1'b1),
    .axm_awid      (axm_awid),
    .axm_awaddr    (axm_awaddr),
    .axm_awlen     (axm_awlen),
    .axm_awsize    (axm_awsize),
    .axm_awburst   (axm_awburst),
    .axm_wvalid    (axm_wvalid),
    .axm_wready    (1'b1),
    .axm_wdata     (axm_wdata),
    .axm_wstrb     (axm_wstrb),
    .axm_wlast     (axm_wlast),
    .axm_bvalid    (1'b0),
    .axm_bready    (axm_bready),
    .axm_bid       (4'd0),
    .axm_bresp     (2'b00),
    .pf_flush_req  (1'b0),
    .pf_flush_done (pf_flush_done),
    .pf_flush_err  (pf_flush_err),
    .por_n         (por_n),
    .tclk          (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // INTERNAL TAPS
  // Data macro writes at the four wrappers, and the doorbell write into the
  // hclk-to-fclk crossing FIFO.
  logic [3:0]   write_seen;
  logic [7:0]   write_word [4];
  logic [255:0] write_data [4];
  logic [3:0]   head_waiting;
  logic [3:0]   read_granted;
  logic         push_seen;
  logic [3:0]   push_queue;
  logic [15:0]  push_tail;

  assign write_seen[0] = dut.u_merge.u_bank0.u_data.ce & dut.u_merge.u_bank0.u_data.we & ~dut.u_merge.u_bank0.u_data.scan_en;
  assign write_seen[1] = dut.u_merge.u_bank1.u_data.ce & dut.u_merge.u_bank1.u_data.we & ~dut.u_merge.u_bank1.u_data.scan_en;
  assign write_seen[2] = dut.u_merge.u_bank2.u_data.ce & dut.u_merge.u_bank2.u_data.we & ~dut.u_merge.u_bank2.u_data.scan_en;
  assign write_seen[3] = dut.u_merge.u_bank3.u_data.ce & dut.u_merge.u_bank3.u_data.we & ~dut.u_merge.u_bank3.u_data.scan_en;
  assign write_word[0] = dut.u_merge.u_bank0.u_data.addr;
  assign write_word[1] = dut.u_merge.u_bank1.u_data.addr;
  assign write_word[2] = dut.u_merge.u_bank2.u_data.addr;
  assign write_word[3] = dut.u_merge.u_bank3.u_data.addr;
  assign write_data[0] = dut.u_merge.u_bank0.u_data.wdata;
  assign write_data[1] = dut.u_merge.u_bank1.u_data.wdata;
  assign write_data[2] = dut.u_merge.u_bank2.u_data.wdata;
  assign write_data[3] = dut.u_merge.u_bank3.u_data.wdata;
  assign head_waiting = dut.u_merge.head_valid;
  assign read_granted = dut.u_merge.west_go | dut.u_merge.east_go;
  assign push_seen = dut.db_out_valid & dut.db_out_ready;
  assign push_queue = dut.db_out_queue;
  assign push_tail = dut.db_out_tail;

  // QUEUE TABLE
  // Queue 5 and queue 6 overlap on lines 88 to 95, which belong to queue 5.
  // Queue 7 is rung but has no lines.
  localparam int QUEUES = 8;
  localparam int QUEUE_START [QUEUES] = '{0, 16, 32, 48, 64, 80, 88, 104};
  localparam int QUEUE_LINES [QUEUES] = '{16, 16, 16, 16, 16, 16, 16, 0};
  localparam int FREE_FIRST = 104;        // lines 104 to 127 belong to no queue
  localparam int WEST_READ_FIRST = 512;
  localparam int EAST_READ_FIRST = 768;

  function automatic int queue_of(input int line);
    for (int q = 0; q < QUEUES; q++) begin
      if (line >= QUEUE_START[q] && line < QUEUE_START[q] + QUEUE_LINES[q]) return q;
    end
    return -1;
  endfunction

  // RECORDS
  // Write beats and doorbells in the order the west accepted them.
  int           write_line [$];
  logic [31:0]  write_mask [$];
  logic [255:0] write_bytes [$];
  int           write_queue [$];
  int           write_accept [$];
  int           write_commit [$];
  realtime      write_commit_time [$];
  int           open_writes [$];
  logic [255:0] shadow [1024];

  int           bell_queue [$];
  logic [15:0]  bell_tail [$];
  int           bell_accept [$];
  int           bell_first [$];       // first entry in bell_snapshot
  int           bell_count [$];
  int           bell_snapshot [$];
  int           pushes = 0;
  int           transfers = 0;
  int           early_pushes = 0;
  int           early_transfers = 0;

  int           errors = 0;
  int           reported = 0;

  task automatic complain(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR %s", message);
      reported++;
    end
  endtask

  initial begin
    for (int i = 0; i < 1024; i++) shadow[i] = '0;
  end

  // FIGURES OF ONE RATE MODE
  int mode_bells;
  int mode_bells_waiting;
  int mode_writes_waited;
  int mode_hold_max;
  int mode_wait_max;
  int mode_margin_min;
  int mode_write_max;
  int mode_held_cycles;
  int mode_partials;
  int mode_fulls;
  int mode_west_reads;
  int mode_east_reads;

  task automatic clear_figures();
    mode_bells = 0;
    mode_bells_waiting = 0;
    mode_writes_waited = 0;
    mode_hold_max = 0;
    mode_wait_max = 0;
    mode_margin_min = 1 << 30;
    mode_write_max = 0;
    mode_held_cycles = 0;
    mode_partials = 0;
    mode_fulls = 0;
    mode_west_reads = 0;
    mode_east_reads = 0;
  endtask

  // BEAT ON THE WEST PINS
  // The driver describes the beat it offers, and the monitor records it at the
  // edge that accepts it.
  localparam int BEAT_WRITE = 0;
  localparam int BEAT_DOORBELL = 1;
  localparam int BEAT_NONPOSTED = 2;

  int          beat_kind;
  int          beat_line;
  logic [31:0] beat_mask;
  int          beat_bell;
  bit          beat_taken;
  int          np_sent = 0;
  int          np_done = 0;

  // HCLK MONITOR
  // Accepts first, then macro writes, then the doorbell push. A commit at the
  // push edge counts as done, because the macro and the crossing FIFO take their
  // writes at that same edge.
  int  edge_count = 0;
  bit  watching = 1'b0;

  task automatic west_accept();
    int id;
    int first;
    beat_taken = 1'b1;
    case (beat_kind)
      BEAT_WRITE: begin
        id = write_line.size();
        write_line.push_back(beat_line);
        write_mask.push_back(beat_mask);
        write_bytes.push_back(tl_rq_data);
        write_queue.push_back(queue_of(beat_line));
        write_accept.push_back(edge_count);
        write_commit.push_back(-1);
        write_commit_time.push_back(0.0);
        open_writes.push_back(id);
        if (beat_mask == '1) mode_fulls++;
        else mode_partials++;
      end
      BEAT_DOORBELL: begin
        first = bell_snapshot.size();
        foreach (open_writes[i]) begin
          if (write_queue[open_writes[i]] == beat_bell) bell_snapshot.push_back(open_writes[i]);
        end
        bell_queue.push_back(beat_bell);
        bell_tail.push_back(tl_rq_data[64 * (beat_bell % 4) +: 16]);
        bell_accept.push_back(edge_count);
        bell_first.push_back(first);
        bell_count.push_back(bell_snapshot.size() - first);
      end
      default: begin
        np_sent++;
      end
    endcase
  endtask

  task automatic macro_write(input int bank);
    int line;
    int id;
    int found;
    logic [255:0] expected;
    line = 4 * int'(write_word[bank]) + bank;
    found = -1;
    foreach (open_writes[i]) begin
      if (found < 0 && write_line[open_writes[i]] == line) found = i;
    end
    if (found < 0) begin
      complain($sformatf("edge %0d: bank %0d word %0d written with no write of line %0d pending",
                         edge_count, bank, write_word[bank], line));
      return;
    end
    id = open_writes[found];
    open_writes.delete(found);
    for (int b = 0; b < 32; b++) begin
      expected[8*b +: 8] = write_mask[id][b] ? write_bytes[id][8*b +: 8] : shadow[line][8*b +: 8];
    end
    if (write_data[bank] !== expected) begin
      complain($sformatf("edge %0d: line %0d written with %h, expected %h", edge_count, line,
                         write_data[bank], expected));
    end
    shadow[line] = expected;
    write_commit[id] = edge_count;
    write_commit_time[id] = $realtime;
    if (edge_count - write_accept[id] > mode_write_max) mode_write_max = edge_count - write_accept[id];
  endtask

  task automatic doorbell_push();
    int d;
    int id;
    int late;
    int last;
    d = pushes;
    pushes++;
    if (d >= bell_queue.size()) begin
      complain($sformatf("edge %0d: doorbell of queue %0d enters the crossing, none was accepted", edge_count, push_queue));
      return;
    end
    if (push_queue != 4'(bell_queue[d]) || push_tail != bell_tail[d]) begin
      complain($sformatf("edge %0d: doorbell %0d enters the crossing as queue %0d tail %0d, expected queue %0d tail %0d",
                         edge_count, d, push_queue, push_tail, bell_queue[d], bell_tail[d]));
    end
    late = 0;
    last = -1;
    for (int i = 0; i < bell_count[d]; i++) begin
      id = bell_snapshot[bell_first[d] + i];
      if (write_commit[id] < 0) begin
        late++;
        if (late == 1) begin
          early_pushes++;
          complain($sformatf("edge %0d: doorbell %0d of queue %0d (accepted at edge %0d) enters the crossing before the write of line %0d accepted at edge %0d has committed",
                             edge_count, d, bell_queue[d], bell_accept[d], write_line[id], write_accept[id]));
        end
      end else if (write_commit[id] > last) begin
        last = write_commit[id];
      end
    end
    mode_bells++;
    if (edge_count - bell_accept[d] > mode_hold_max) mode_hold_max = edge_count - bell_accept[d];
    if (bell_count[d] > 0 && late == 0) begin
      mode_bells_waiting++;
      mode_writes_waited += bell_count[d];
      if (last - bell_accept[d] > mode_wait_max) mode_wait_max = last - bell_accept[d];
      if (edge_count - last < mode_margin_min) mode_margin_min = edge_count - last;
    end
  endtask

  always @(posedge dut.hclk) begin
    if (watching) begin
      if (tl_rq_valid === 1'b1 && tl_rq_ready === 1'b1) west_accept();
      for (int b = 0; b < 4; b++) begin
        if (write_seen[b] !== 1'b0) macro_write(b);
        if (head_waiting[b] === 1'b1 && read_granted[b] === 1'b1) mode_held_cycles++;
      end
      if (push_seen !== 1'b0) doorbell_push();
      if (tl_cpl_valid === 1'b1 && tl_cpl_eop === 1'b1) np_done++;
    end
    edge_count++;
  end

  // FCLK MONITOR
  // Doorbells leave east in the order they entered the crossing, after their writes.
  int east_reads_left = 0;
  int east_read_line = 0;
  int ar_sent = 0;
  int r_done = 0;
  bit ar_taken = 1'b0;
  int ready_low_percent = 0;

  task automatic east_transfer(input int d);
    int id;
    for (int i = 0; i < bell_count[d]; i++) begin
      id = bell_snapshot[bell_first[d] + i];
      if (write_commit[id] < 0 || write_commit_time[id] >= $realtime) begin
        early_transfers++;
        complain($sformatf("%0.3f ns: doorbell %0d of queue %0d sent east before the write of line %0d accepted at edge %0d has committed",
                           $realtime, d, bell_queue[d], write_line[id], write_accept[id]));
        return;
      end
    end
  endtask

  always @(posedge fclk) begin
    if (watching) begin
      if (axs_arvalid === 1'b1 && axs_arready === 1'b1) begin
        ar_taken = 1'b1;
        ar_sent++;
        mode_east_reads++;
      end
      if (axs_rvalid === 1'b1 && axs_rlast === 1'b1) r_done++;
      if (db_valid === 1'b1 && db_ready === 1'b1) begin
        if (transfers >= pushes) begin
          complain($sformatf("%0.3f ns: doorbell of queue %0d sent east before it entered the crossing", $realtime, db_queue));
        end else begin
          if (db_queue != 4'(bell_queue[transfers]) || db_tail != bell_tail[transfers]) begin
            complain($sformatf("%0.3f ns: doorbell %0d sent east as queue %0d tail %0d, expected queue %0d tail %0d",
                               $realtime, transfers, db_queue, db_tail, bell_queue[transfers], bell_tail[transfers]));
          end
          east_transfer(transfers);
        end
        transfers++;
      end
    end
  end

  // EAST DRIVERS
  // Single-beat reads of one bank, which take it ahead of every pending write there.
  int east_bank = 0;
  int ar_id = 0;

  always @(negedge fclk) begin
    if (ar_taken || axs_arvalid !== 1'b1) begin
      ar_taken = 1'b0;
      if (east_reads_left > 0) begin
        east_reads_left--;
        axs_arvalid = 1'b1;
        axs_arid = 4'(ar_id);
        axs_araddr = 15'((EAST_READ_FIRST + 4 * east_read_line + east_bank) * 32);
        ar_id++;
        east_read_line = (east_read_line + 1) % 64;
      end else begin
        axs_arvalid = 1'b0;
      end
    end
    db_ready = ($urandom_range(99) >= ready_low_percent);
  end

  // WEST DRIVER
  // Called at a falling hclk edge. Offers one beat and returns at the falling
  // edge after the one that takes it, leaving tl_rq_valid high.
  int tag = 0;

  task automatic offer_beat(input int kind, input bit sop, input bit eop, input logic [127:0] header,
                            input logic [255:0] data, input int line, input logic [31:0] mask, input int bell);
    int waited;
    beat_kind = kind;
    beat_line = line;
    beat_mask = mask;
    beat_bell = bell;
    beat_taken = 1'b0;
    tl_rq_valid = 1'b1;
    tl_rq_sop = sop;
    tl_rq_eop = eop;
    tl_rq_hdr = sop ? header : ~header;
    tl_rq_data = data;
    waited = 0;
    do begin
      @(negedge dut.hclk);
      waited++;
    end while (!beat_taken && waited < DRAIN_LIMIT);
    if (!beat_taken) begin
      complain($sformatf("west beat of line %0d not accepted in %0d cycles", line, DRAIN_LIMIT));
      $display("DOORBELL ORDER FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  task automatic west_idle(input int cycles);
    tl_rq_valid = 1'b0;
    tl_rq_sop = 1'b0;
    tl_rq_eop = 1'b0;
    repeat (cycles) @(negedge dut.hclk);
  endtask

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [127:0] header_of(input logic [7:0] fmt_type, input int length,
                                             input logic [3:0] last_be, input logic [3:0] first_be,
                                             input logic [31:0] address);
    logic [127:0] header;
    header = '0;
    header[31:0] = {fmt_type, 14'd0, 10'(length)};
    header[63:32] = {16'h0100, 8'(tag), last_be, first_be};
    header[95:64] = {address[31:2], 2'b00};
    tag++;
    return header;
  endfunction

  // Non-posted requests wait while NP_LIMIT are outstanding
  task automatic np_credit();
    while (np_sent - np_done >= NP_LIMIT) west_idle(1);
  endtask

  task automatic config_write(input int index, input int value);
    logic [127:0] header;
    logic [255:0] data;
    np_credit();
    header = header_of(8'b010_00100, 1, 4'h0, 4'hF, 32'({index[9:6], index[5:0], 2'b00}));
    data = '0;
    data[31:0] = value;
    offer_beat(BEAT_NONPOSTED, 1'b1, 1'b1, header, data, 0, '0, 0);
  endtask

  task automatic west_read(input int line);
    np_credit();
    offer_beat(BEAT_NONPOSTED, 1'b1, 1'b1, header_of(8'b000_00000, 1, 4'h0, 4'hF, 32'(line * 32)),
               random_data(), line, '0, 0);
    mode_west_reads++;
  endtask

  task automatic ring(input int q, input logic [15:0] tail);
    logic [255:0] data;
    data = random_data();
    data[64 * (q % 4) +: 16] = tail;
    offer_beat(BEAT_DOORBELL, 1'b1, 1'b1, header_of(8'b010_00000, 1, 4'h0, 4'hF, 32'h8000 + 8 * q),
               data, 0, '0, q);
  endtask

  // One MWr of length DWs at byte address, one beat per line touched
  task automatic west_write(input int address, input int length, input logic [3:0] first_be, input logic [3:0] last_be);
    logic [127:0] header;
    int first_line;
    int last_line;
    logic [31:0] mask;
    header = header_of(8'b010_00000, length, (length == 1) ? 4'h0 : last_be, first_be, 32'(address));
    first_line = address / 32;
    last_line = (address + 4 * length - 1) / 32;
    for (int line = first_line; line <= last_line; line++) begin
      mask = '0;
      for (int b = 0; b < 32; b++) begin
        int byte_address;
        int dw;
        byte_address = 32 * line + b;
        if (byte_address >= address && byte_address < address + 4 * length) begin
          dw = (byte_address - address) / 4;
          if (dw == 0) mask[b] = first_be[byte_address % 4];
          else if (dw == length - 1) mask[b] = last_be[byte_address % 4];
          else mask[b] = 1'b1;
        end
      end
      offer_beat(BEAT_WRITE, line == first_line, line == last_line, header, random_data(), line, mask, 0);
    end
  endtask

  // TRAFFIC
  // A line of queue q, moved into the given bank unless bank is negative. Queue
  // starts are multiples of 4, so the line stays in its queue.
  function automatic int pick_line(input int q, input int bank);
    int line;
    if (QUEUE_LINES[q] == 0) return FREE_FIRST + $urandom_range(23);
    line = QUEUE_START[q] + $urandom_range(QUEUE_LINES[q] - 1);
    if (bank >= 0) line = line - line % 4 + bank;
    return line;
  endfunction

  function automatic logic [3:0] some_bytes();
    logic [3:0] value;
    value = 4'($urandom_range(14) + 1);
    return value;
  endfunction

  task automatic random_write(input int q, input int bank);
    int line;
    int shape;
    int first_dw;
    int length;
    shape = $urandom_range(99);
    line = pick_line(q, bank);
    if (shape < 35) begin
      west_write(32 * line, 8, 4'hF, 4'hF);
    end else if (shape < 75) begin
      first_dw = $urandom_range(7);
      length = $urandom_range(7 - first_dw) + 1;
      west_write(32 * line + 4 * first_dw, length, some_bytes(), some_bytes());
    end else if (shape < 88) begin
      line = line - line % 2;
      west_write(32 * line, 16, 4'hF, 4'hF);
    end else begin
      // Unaligned over two to four lines, partial at both ends
      line = (line > 124) ? 124 : line;
      first_dw = $urandom_range(7);
      length = 8 * $urandom_range(3, 1) + $urandom_range(6) + 1 - first_dw;
      if (length < 2) length = 2;
      west_write(32 * line + 4 * first_dw, length, some_bytes(), some_bytes());
    end
  endtask

  int tails [QUEUES];

  // Bursts of writes, each closed by a doorbell. hot_bank < 0 spreads the writes.
  task automatic traffic(input int bells, input int hot_bank, input int read_percent, input int gap_percent);
    int q;
    int other;
    int writes;
    for (int n = 0; n < bells; n++) begin
      q = $urandom_range(QUEUES - 1);
      writes = $urandom_range(5, 1);
      for (int w = 0; w < writes; w++) begin
        // Mostly the queue about to be rung, else another queue or none
        other = $urandom_range(99);
        if (other < 70) random_write(q, hot_bank);
        else if (other < 90) random_write($urandom_range(QUEUES - 2), hot_bank);
        else random_write(QUEUES - 1, hot_bank);
        if ($urandom_range(99) < read_percent) begin
          west_read(WEST_READ_FIRST + 4 * $urandom_range(63) + ((hot_bank < 0) ? $urandom_range(3) : hot_bank));
        end
        if ($urandom_range(99) < gap_percent) west_idle($urandom_range(3, 1));
      end
      tails[q] = tails[q] + writes;
      ring(q, 16'(tails[q]));
      if ($urandom_range(99) < gap_percent) west_idle($urandom_range(3, 1));
    end
    west_idle(1);
  endtask

  // Waits until every write has committed, every doorbell has gone east and
  // every request has been answered.
  task automatic drain(input string mode);
    int waited;
    east_reads_left = 0;
    waited = 0;
    while ((open_writes.size() > 0 || transfers < bell_queue.size() || np_done < np_sent || r_done < ar_sent
            || axs_arvalid === 1'b1) && waited < DRAIN_LIMIT) begin
      @(negedge dut.hclk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      complain($sformatf("%s: not drained after %0d cycles: %0d writes pending, %0d of %0d doorbells sent, %0d of %0d answers, %0d of %0d east reads",
                         mode, DRAIN_LIMIT, open_writes.size(), transfers, bell_queue.size(), np_done, np_sent, r_done, ar_sent));
    end
    repeat (16) @(negedge dut.hclk);
  endtask

  // One rate mode: spread traffic, then each bank in turn under read pressure
  task automatic run_mode(input string mode);
    clear_figures();
    ready_low_percent = 0;
    traffic(40, -1, 0, 30);
    ready_low_percent = 30;
    traffic(40, -1, 20, 20);
    for (int bank = 0; bank < 4; bank++) begin
      ready_low_percent = 10 * bank;
      east_bank = bank;
      east_reads_left = 600;
      traffic(50, bank, 50, 0);
    end
    drain(mode);

    $display("%s: %0d doorbells, %0d waited for %0d writes, %0d full and %0d partial beats, %0d west and %0d east reads",
             mode, mode_bells, mode_bells_waiting, mode_writes_waited, mode_fulls, mode_partials,
             mode_west_reads, mode_east_reads);
    $display("FIGURE doorbell_hold_%s_cycles %0d", mode, mode_hold_max);
    $display("FIGURE doorbell_write_wait_%s_cycles %0d", mode, mode_wait_max);
    $display("FIGURE doorbell_margin_%s_cycles %0d", mode, mode_margin_min);
    $display("FIGURE write_commit_max_%s_cycles %0d", mode, mode_write_max);
    $display("FIGURE write_held_by_reads_%s_cycles %0d", mode, mode_held_cycles);

    // The traffic must have held doorbells behind delayed writes, or it tests nothing
    if (mode_bells_waiting < 20 || mode_held_cycles < 100) begin
      complain($sformatf("%s: too little pressure, %0d doorbells waited, writes held %0d cycles",
                         mode, mode_bells_waiting, mode_held_cycles));
    end
  endtask

  // SEQUENCE
  int waited;

  initial begin
    void'($urandom(20261220));
    for (int q = 0; q < QUEUES; q++) tails[q] = 0;
    #40.0;
    por_n = 1'b1;
    waited = 0;
    while (tl_rq_ready !== 1'b1 && waited < 2000) begin
      #1.0;
      waited++;
    end
    if (tl_rq_ready !== 1'b1) begin
      $error("DOORBELL ORDER FAIL: tl_rq_ready not high 2,000 ns after power-on reset");
      $finish;
    end
    // The last zeroing writes may still be in the banks when tl_rq_ready rises
    repeat (16) @(negedge dut.hclk);
    watching = 1'b1;

    // Queue table, in force once the last completion is back
    for (int q = 0; q < QUEUES; q++) begin
      config_write(16 + 2 * q, QUEUE_START[q]);
      config_write(17 + 2 * q, QUEUE_LINES[q]);
    end
    west_idle(1);
    while (np_done < np_sent) west_idle(1);

    run_mode("gen5");

    // Rate switch with traffic paused
    rate_gen5 = 1'b0;
    #100.0;
    @(negedge dut.hclk);
    run_mode("gen4");

    if (pushes != bell_queue.size() || transfers != bell_queue.size()) begin
      complain($sformatf("%0d doorbells accepted, %0d entered the crossing, %0d sent east",
                         bell_queue.size(), pushes, transfers));
    end
    $display("doorbells ahead of a write of their queue: %0d into the crossing, %0d east", early_pushes, early_transfers);
    $display("FIGURE doorbells_checked %0d", pushes);
    $display("FIGURE write_beats_checked %0d", write_line.size());
    if (errors == 0) begin
      $display("DOORBELL ORDER PASS");
    end else begin
      $error("DOORBELL ORDER FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000.0;
    $error("DOORBELL ORDER FAIL (watchdog)");
    $finish;
  end

endmodule
