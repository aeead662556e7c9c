`timescale 1ns/1ps

module dpe_slice_tb;
  import dpe_model_pkg::*;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic         wake;
  logic         busy;
  logic         in_valid;
  logic [159:0] in_desc;
  logic         in_ready;
  logic         wr_valid;
  logic [149:0] wr_cmd;
  logic         wr_ready;
  logic         walk_req_valid;
  logic [31:0]  walk_req_key;
  logic [35:0]  walk_req_vpn;
  logic [4:0]   walk_req_tag;
  logic         walk_req_ready;
  logic         walk_rsp_valid;
  logic [4:0]   walk_rsp_tag;
  logic         walk_rsp_ok;
  logic [39:0]  walk_rsp_ppn;
  logic         walk_rsp_write;
  logic [15:0]  walk_rsp_gen;
  logic         rev_valid;
  logic [31:0]  rev_key;
  logic [15:0]  rev_gen;
  logic         rev_ack;
  logic         ctl_valid;
  logic [1:0]   ctl_op;
  logic [6:0]   ctl_entry;
  logic [5:0]   ctl_epoch;
  logic [31:0]  ctl_length;
  logic         ctl_ready;
  logic         ctl_rsp_valid;
  logic         ctl_rsp_open;
  logic [5:0]   ctl_rsp_epoch;
  logic [31:0]  ctl_rsp_length;
  logic [31:0]  ctl_rsp_placed;
  logic         bist_start;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  dpe_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wake           (wake),
    .busy           (busy),
    .in_valid       (in_valid),
    .in_desc        (in_desc),
    .in_ready       (in_ready),
    .wr_valid       (wr_valid),
    .wr_cmd         (wr_cmd),
    .wr_ready       (wr_ready),
    .walk_req_valid (walk_req_valid),
    .walk_req_key   (walk_req_key),
    .walk_req_vpn   (walk_req_vpn),
    .walk_req_tag   (walk_req_tag),
    .walk_req_ready (walk_req_ready),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_tag   (walk_rsp_tag),
    .walk_rsp_ok    (walk_rsp_ok),
    .walk_rsp_ppn   (walk_rsp_ppn),
    .walk_rsp_write (walk_rsp_write),
    .walk_rsp_gen   (walk_rsp_gen),
    .rev_valid      (rev_valid),
    .rev_key        (rev_key),
    .rev_gen        (rev_gen),
    .rev_ack        (rev_ack),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_entry      (ctl_entry),
    .ctl_epoch      (ctl_epoch),
    .ctl_length     (ctl_length),
    .ctl_ready      (ctl_ready),
    .ctl_rsp_valid  (ctl_rsp_valid),
    .ctl_rsp_open   (ctl_rsp_open),
    .ctl_rsp_epoch  (ctl_rsp_epoch),
    .ctl_rsp_length (ctl_rsp_length),
    .ctl_rsp_placed (ctl_rsp_placed),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SCOREBOARD RECORDS
  class choice_rec;
    wr_cmd_t cmd;
    int      until_serial;  // revocation whose rev_ack ends it, 0 for none
  endclass

  class packet_rec;
    int          id;
    desc_t       desc;
    longint      sent_cycle;
    longint      written_cycle;
    choice_rec   choices[$];
    bit          may_fail;
    bit          predicted_placed;  // counted as placed in the model at send
    bit          written;
    bit          fixed;             // outcome set by the test
  endclass

  class walk_rec;
    bit [4:0]    tag;
    bit [31:0]   key;
    bit [35:0]   vpn;
    longint      start_cycle;
    longint      due_cycle;
    bit          held;
    bit          stale;
    bit          has_override;
    xlate_t      override;
  endclass

  typedef struct {
    bit          is_op;
    int          id;
    desc_t       desc;
    bit [1:0]    op;
    bit [6:0]    entry;
    bit [5:0]    epoch;
    bit [31:0]   length;
    bit          exact;
    int          gap;
  } item_t;

  // SIZES
  localparam int PARK_DEPTH  = 8;     // parking entries and walk tags
  localparam int BIST_CYCLES = 1283;  // March C- over the 128-word register file

  // BENCH STATE
  dpe_model    model;
  packet_rec   packets [int];
  walk_rec     walks [$];
  item_t       stream [$];
  bit [15:0]   key_gen [bit [31:0]];
  bit [67:0]   held_pages [$];
  xlate_t      rev_old_table [bit [67:0]];
  int          walk_log [bit [67:0]];
  int          buf_ids [bit [31:0]];
  bit [67:0]   walk_sequence [$];

  string       test_name;
  int unsigned seed;
  longint      cycle;
  longint      watchdog_cycles;
  int          errors;
  int          placed_total;
  int          failed_total;
  int          checked_total;
  int          walks_total;
  int          next_id;
  bit [63:0]   random_state;
  bit [2:0]    slice_field;

  // drive requests from the test sequences
  bit          reset_request;
  bit          rev_request;
  bit [31:0]   rev_key_request;
  bit [15:0]   rev_gen_request;
  bit          bist_request;
  int          wr_ready_percent;
  int          walk_ready_percent;
  int          walk_delay_min;
  int          walk_delay_max;
  bit          walk_random_order;
  bit          wr_block;
  bit          always_wake;
  bit          in_order;
  bit          walks_forbidden;
  bit          parked_known;
  int          in_latency;             // ready latency of in_valid, 1 or 2
  int          in_latency_default;
  bit          descriptors_in_bist;    // descriptors follow in_ready alone, BIST or not

  // monitor state
  bit          checks_on;
  int          reset_low_cycles;
  int          wake_hold;
  bit          wake_last;
  bit          in_ready_last;
  bit          in_ready_older;  // two cycles back
  bit          ctl_ready_last;
  bit          wr_valid_last;
  bit          wr_ready_last;
  wr_cmd_t     wr_cmd_last;
  bit          walk_req_valid_last;
  bit          walk_req_ready_last;
  bit [72:0]   walk_req_last;
  bit          rev_valid_last;
  bit          rev_ack_last;
  bit          bist_start_last;
  bit          bist_done_last;
  bit [4:0]    bist_fail_last;
  int          bist_cycles;
  longint      bist_start_cycle;
  int          idle_cycles;
  longint      last_input_cycle;
  int          rev_serial;
  int          rev_acked_serial;
  bit          rev_in_progress;
  bit [31:0]   rev_key_active;
  int          last_written_id;
  int          in_ready_low_cycles;
  longint      window_start;
  longint      window_end;
  int          window_transfers;
  int          hit_latency;
  int          latency_id;
  bit          entry_ordered [bit [6:0]];
  int          entry_last_id [bit [6:0]];

  // handle operation in flight
  bit          op_pending;
  item_t       op_item;
  longint      op_cycle;
  handle_t     op_expect;
  bit [31:0]   op_slack;
  bit [31:0]   op_count_expect;
  bit [31:0]   last_count [4];
  bit          bist_cleared [128];  // entry not opened since the last BIST

  event        cycle_event;

  // REPORTING
  function automatic void error(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    $display("SUMMARY test=%s placed %0d failed %0d checked %0d walks %0d errors %0d",
             test_name, placed_total, failed_total, checked_total, walks_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (32'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // PAGES AND KEYS
  function automatic bit [39:0] new_ppn();
    return {8'(random32()), random32()};
  endfunction

  function automatic void map(bit [31:0] key, bit [35:0] vpn, bit write = 1'b1);
    if (!key_gen.exists(key))
      key_gen[key] = 16'd1;
    model.map_page(key, vpn, new_ppn(), write, key_gen[key]);
  endfunction

  // cache bank VPN[0], set VPN[6:1], tag VPN[35:7]
  function automatic bit [35:0] set_vpn(bit [28:0] tag, int set, int bank);
    return {tag, 6'(set), 1'(bank)};
  endfunction

  // Payload addresses are random and name their packet through buf_ids.
  function automatic bit [31:0] new_buf(int id);
    bit [31:0] payload;
    do
      payload = random32();
    while (buf_ids.exists(payload));
    buf_ids[payload] = id;
    return payload;
  endfunction

  function automatic desc_t packet(bit [31:0] key, bit [35:0] vpn, int offset_in_page, int length,
                         bit [6:0] entry, bit [5:0] epoch, output int id);
    id = next_id;
    next_id++;
    return desc_make(key, {vpn, 12'(offset_in_page)}, handle_make(slice_field, entry, epoch),
                     16'(length), new_buf(id));
  endfunction

  // STREAM
  task automatic send(desc_t d, int id, int gap = 0);
    item_t item;
    item.is_op  = 1'b0;
    item.id     = id;
    item.desc   = d;
    item.op     = '0;
    item.entry  = '0;
    item.epoch  = '0;
    item.length = '0;
    item.exact  = 1'b0;
    item.gap    = gap;
    stream.push_back(item);
  endtask

  task automatic send_packet(bit [31:0] key, bit [35:0] vpn, int offset_in_page, int length,
                             bit [6:0] entry, bit [5:0] epoch, output int id, input int gap = 0);
    desc_t d;
    d = packet(key, vpn, offset_in_page, length, entry, epoch, id);
    send(d, id, gap);
  endtask

  task automatic send_op(bit [1:0] op, bit [6:0] entry, bit [5:0] epoch = '0, bit [31:0] length = '0,
                         bit exact = 1'b1, int gap = 0);
    item_t item;
    item.is_op  = 1'b1;
    item.id     = 0;
    item.desc   = '0;
    item.op     = op;
    item.entry  = entry;
    item.epoch  = epoch;
    item.length = length;
    item.exact  = exact;
    item.gap    = gap;
    stream.push_back(item);
  endtask

  // PREDICTION AT SEND
  function automatic choice_rec make_choice(wr_cmd_t cmd, int until_serial);
    choice_rec c;
    c = new();
    c.cmd          = cmd;
    c.until_serial = until_serial;
    return c;
  endfunction

  // translation before the revocation in progress
  function automatic xlate_t old_xlate(bit [31:0] key, bit [35:0] vpn);
    xlate_t x;
    if (rev_old_table.exists({key, vpn}))
      x = rev_old_table[{key, vpn}];
    else
      x = model.walk(key, vpn);
    x.gen = '1;
    return x;
  endfunction

  function automatic void packet_sent(item_t item);
    packet_rec p;
    outcome_t  o;
    outcome_t  o_old;
    p = new();
    p.id         = item.id;
    p.desc       = item.desc;
    p.sent_cycle = cycle;
    p.written    = 1'b0;
    p.fixed      = 1'b0;

    o = model.outcome(0, item.desc);
    if (o.placed)
      p.choices.push_back(make_choice(o.cmd, 0));
    p.may_fail = !o.placed;

    // old translations may still hit until rev_ack
    if (rev_in_progress && desc_key(item.desc) == rev_key_active && desc_format_ok(item.desc)) begin
      o_old = model.outcome_with(0, item.desc, old_xlate(desc_key(item.desc), desc_vpn(item.desc, 0)),
                                 old_xlate(desc_key(item.desc), desc_vpn(item.desc, 1)));
      if (o_old.placed)
        p.choices.push_back(make_choice(o_old.cmd, rev_serial));
      p.may_fail = 1'b1;
    end

    p.predicted_placed = o.placed;
    model.commit(0, item.desc, o);
    packets[p.id] = p;
    if (p.id == latency_id)
      hit_latency = -1;
  endfunction

  // parked across a close or revocation
  function automatic void expect_fail(int id);
    packet_rec p;
    if (!packets.exists(id)) begin
      error($sformatf("expect_fail of unknown packet %0d", id));
      return;
    end
    p = packets[id];
    if (p.written) begin
      error($sformatf("packet %0d was written although it was parked across a close or revocation", id));
      return;
    end
    unpredict(p);
    p.choices.delete();
    p.may_fail = 1'b1;
    p.fixed    = 1'b1;
  endfunction

  // outcome left open by the rules
  function automatic void allow_fail(int id);
    if (packets.exists(id))
      packets[id].may_fail = 1'b1;
    else
      error($sformatf("allow_fail of unknown packet %0d", id));
  endfunction

  function automatic void unpredict(packet_rec p);
    bit [6:0] entry;
    if (!p.predicted_placed)
      return;
    entry = handle_entry(desc_handle(p.desc));
    model.handles[0][entry].placed -= 32'(desc_length(p.desc));
    model.counters[0][CNT_PLACED] -= 1;
    model.counters[0][CNT_FAILED] += 1;
    p.predicted_placed = 1'b0;
  endfunction

  // WRITE CHECK
  function automatic void packet_written(wr_cmd_t cmd);
    int        id;
    packet_rec p;
    bit        matched;
    bit        expired;
    bit [6:0]  entry;
    bit [31:0] buf_addr;
    buf_addr = cmd[96:65];
    id = buf_ids.exists(buf_addr) ? buf_ids[buf_addr] : -1;
    checked_total++;
    if (!packets.exists(id)) begin
      error($sformatf("write command of no outstanding packet (buf %h)", buf_addr));
      return;
    end
    p = packets[id];
    if (p.written) begin
      error($sformatf("packet %0d written twice", id));
      return;
    end
    if (p.desc[159:128] != buf_addr) begin
      error($sformatf("packet %0d written with buf %h, sent with %h", id, buf_addr, p.desc[159:128]));
      return;
    end
    matched = 1'b0;
    expired = 1'b0;
    foreach (p.choices[i])
      if (wr_cmd_match(p.choices[i].cmd, cmd)) begin
        if (p.choices[i].until_serial == 0 || rev_acked_serial < p.choices[i].until_serial)
          matched = 1'b1;
        else
          expired = 1'b1;
      end
    p.written = 1'b1;
    if (!matched) begin
      if (expired)
        error($sformatf("packet %0d written after rev_ack with a translation cached before the revocation", id));
      else if (p.choices.size() == 0)
        error($sformatf("packet %0d should fail but was written: %h", id, cmd));
      else
        error($sformatf("packet %0d write command %h, expected %h", id, cmd, p.choices[0].cmd));
      return;
    end
    if (!p.predicted_placed) begin
      entry = handle_entry(desc_handle(p.desc));
      model.handles[0][entry].placed += 32'(desc_length(p.desc));
      model.counters[0][CNT_PLACED] += 1;
      model.counters[0][CNT_FAILED] -= 1;
      p.predicted_placed = 1'b1;
    end
    p.written_cycle = cycle;
    placed_total++;
    if (in_order && id < last_written_id)
      error($sformatf("packet %0d written after packet %0d, out of order", id, last_written_id));
    if (id > last_written_id)
      last_written_id = id;
    entry = handle_entry(desc_handle(p.desc));
    if (entry_ordered.exists(entry)) begin
      if (entry_last_id.exists(entry) && id < entry_last_id[entry])
        error($sformatf("packet %0d of entry %0d written after packet %0d of the same entry", id, entry,
                        entry_last_id[entry]));
      else
        entry_last_id[entry] = id;
    end
    if (id == latency_id && hit_latency < 0)
      hit_latency = int'(cycle - p.sent_cycle);
  endfunction

  // unwritten packets have failed
  function automatic void resolve_packets();
    foreach (packets[id]) begin
      if (!packets[id].written) begin
        if (!packets[id].may_fail)
          error($sformatf("packet %0d never written (key %h vpn %h)", id, desc_key(packets[id].desc),
                          desc_vpn(packets[id].desc, 0)));
        unpredict(packets[id]);
        failed_total++;
        checked_total++;
      end
    end
    packets.delete();
  endfunction

  // WALKER
  function automatic bit page_of_packet(bit [31:0] key, bit [35:0] vpn);
    foreach (packets[id])
      if (desc_key(packets[id].desc) == key)
        if (desc_vpn(packets[id].desc, 0) == vpn || desc_vpn(packets[id].desc, 1) == vpn)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit page_held(bit [31:0] key, bit [35:0] vpn);
    foreach (held_pages[i])
      if (held_pages[i] == {key, vpn})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void walk_accepted(bit [4:0] tag, bit [31:0] key, bit [35:0] vpn);
    walk_rec w;
    if (tag >= 5'(PARK_DEPTH))
      error($sformatf("walk tag %0d is not below PARK_DEPTH", tag));
    foreach (walks[i]) begin
      if (walks[i].tag == tag)
        error($sformatf("walk tag %0d reused while in flight", tag));
      if (walks[i].key == key && walks[i].vpn == vpn && !walks[i].stale && !rev_valid)
        error($sformatf("second walk of key %h vpn %h while the first is in flight", key, vpn));
    end
    if (!page_of_packet(key, vpn))
      error($sformatf("walk of key %h vpn %h that no outstanding packet touches", key, vpn));
    if (walks_forbidden)
      error($sformatf("walk of key %h vpn %h for a page that should be cached", key, vpn));
    if (walk_log.exists({key, vpn}))
      walk_log[{key, vpn}]++;
    else
      walk_log[{key, vpn}] = 1;
    walk_sequence.push_back({key, vpn});
    w = new();
    w.tag          = tag;
    w.key          = key;
    w.vpn          = vpn;
    w.start_cycle  = cycle;
    w.due_cycle    = cycle + 1 + longint'(random_range(walk_delay_min, walk_delay_max));
    w.held         = page_held(key, vpn);
    w.stale        = rev_valid;
    w.has_override = 1'b0;
    walks.push_back(w);
    walks_total++;
    model.count(0, CNT_WALKS);
  endfunction

  function automatic int pick_answer();
    int due [$];
    foreach (walks[i])
      if (!walks[i].held && walks[i].due_cycle <= cycle)
        due.push_back(i);
    if (due.size() == 0)
      return -1;
    if (!walk_random_order)
      return due[0];
    return due[random_range(0, due.size() - 1)];
  endfunction

  // release held walks
  function automatic void release_page(bit [31:0] key, bit [35:0] vpn, bit use_override, xlate_t answer);
    foreach (held_pages[i])
      if (held_pages[i] == {key, vpn}) begin
        held_pages.delete(i);
        break;
      end
    foreach (walks[i])
      if (walks[i].key == key && walks[i].vpn == vpn && walks[i].held) begin
        walks[i].held         = 1'b0;
        walks[i].due_cycle    = cycle + 1;
        walks[i].has_override = use_override;
        walks[i].override     = answer;
      end
  endfunction

  // hold no new walks of the page
  function automatic void unhold_page(bit [31:0] key, bit [35:0] vpn);
    foreach (held_pages[i])
      if (held_pages[i] == {key, vpn}) begin
        held_pages.delete(i);
        break;
      end
  endfunction

  function automatic int held_walks(bit [31:0] key, bit [35:0] vpn);
    int n;
    n = 0;
    foreach (walks[i])
      if (walks[i].key == key && walks[i].vpn == vpn && walks[i].held)
        n++;
    return n;
  endfunction

  // RESET OF THE BENCH SIDE
  function automatic void drop_all();
    packets.delete();
    walks.delete();
    stream.delete();
    held_pages.delete();
    op_pending      = 1'b0;
    rev_request     = 1'b0;
    rev_in_progress = 1'b0;
    model.reset_slice(0);
    last_written_id = 0;
    entry_last_id.delete();
    for (int c = 0; c < 4; c++)
      last_count[c] = '0;
    foreach (bist_cleared[e])
      bist_cleared[e] = 1'b0;
  endfunction

  // HANDLE OPERATIONS
  function automatic void op_sent(item_t item);
    op_pending   = 1'b1;
    op_item      = item;
    op_cycle     = cycle;
    op_slack     = '0;
    case (item.op)
      OP_OPEN: begin
        model.open_handle(0, item.entry, item.epoch, item.length);
        bist_cleared[item.entry] = 1'b0;
      end
      OP_CLOSE: model.close_handle(0, item.entry);
      OP_READ: begin
        op_expect = model.read_handle(0, item.entry);
        foreach (packets[id])
          if (!packets[id].written && packets[id].predicted_placed &&
              handle_entry(desc_handle(packets[id].desc)) == item.entry)
            op_slack += 32'(desc_length(packets[id].desc));
      end
      OP_COUNT: op_count_expect = model.counter(0, int'(item.entry[1:0]));
      default: ;
    endcase
  endfunction

  function automatic void op_answered();
    int unwritten;
    if (!op_pending) begin
      error("ctl_rsp_valid with no operation in flight");
      return;
    end
    op_pending = 1'b0;
    checked_total++;
    case (op_item.op)
      OP_READ: begin
        unwritten = 0;
        foreach (packets[id])
          if (packets[id].sent_cycle <= op_cycle && !packets[id].written && packets[id].predicted_placed &&
              handle_entry(desc_handle(packets[id].desc)) == op_item.entry)
            unwritten++;
        if (ctl_rsp_open !== op_expect.open)
          error($sformatf("read of entry %0d: open %b, expected %b", op_item.entry, ctl_rsp_open, op_expect.open));
        if (bist_cleared[op_item.entry] && (ctl_rsp_epoch !== '0 || ctl_rsp_length !== '0 || ctl_rsp_placed !== '0))
          error($sformatf("read of entry %0d after BIST: epoch %0d length %0d placed %0d, expected zeros",
                          op_item.entry, ctl_rsp_epoch, ctl_rsp_length, ctl_rsp_placed));
        if (op_expect.known && op_expect.open) begin
          if (ctl_rsp_epoch !== op_expect.epoch || ctl_rsp_length !== op_expect.length)
            error($sformatf("read of entry %0d: epoch %0d length %0d, expected %0d %0d", op_item.entry,
                            ctl_rsp_epoch, ctl_rsp_length, op_expect.epoch, op_expect.length));
          if (op_item.exact && ctl_rsp_placed !== op_expect.placed)
            error($sformatf("read of entry %0d: placed %0d, expected %0d", op_item.entry, ctl_rsp_placed,
                            op_expect.placed));
          if (!op_item.exact && (ctl_rsp_placed > op_expect.placed || ctl_rsp_placed < op_expect.placed - op_slack))
            error($sformatf("read of entry %0d: placed %0d, expected %0d less at most %0d", op_item.entry,
                            ctl_rsp_placed, op_expect.placed, op_slack));
          if (op_item.exact && unwritten != 0)
            error($sformatf("read of entry %0d answered with %0d earlier writes not yet taken", op_item.entry,
                            unwritten));
        end
      end
      OP_COUNT: begin
        last_count[op_item.entry[1:0]] = ctl_rsp_placed;
        if (op_item.exact && ctl_rsp_placed !== op_count_expect)
          error($sformatf("counter %0d reads %0d, expected %0d", op_item.entry[1:0], ctl_rsp_placed,
                          op_count_expect));
      end
      default: ;
    endcase
  endfunction

  // REVOCATION BOOKKEEPING
  function automatic void revocation_started(bit [31:0] key, bit [15:0] gen, bit reregister);
    outcome_t  o;
    bit [6:0]  entry;
    packet_rec p;
    rev_serial++;
    rev_in_progress = 1'b1;
    rev_key_active  = key;
    rev_old_table.delete();
    foreach (model.page_table[index])
      if (index[67:36] == key)
        rev_old_table[index] = model.page_table[index];
    model.revoke(0, key, gen);
    if (reregister) begin
      key_gen[key] = gen + 16'd1;
      foreach (rev_old_table[index])
        model.map_page(key, index[35:0], new_ppn(), rev_old_table[index].write, key_gen[key]);
    end

    foreach (walks[i])
      if (walks[i].key == key)
        walks[i].stale = 1'b1;

    // in-flight packets of the key
    foreach (packets[id]) begin
      p = packets[id];
      if (p.written || p.fixed || desc_key(p.desc) != key || !desc_format_ok(p.desc))
        continue;
      foreach (p.choices[i])
        if (p.choices[i].until_serial == 0)
          p.choices[i].until_serial = rev_serial;
      entry = handle_entry(desc_handle(p.desc));
      if (p.predicted_placed)
        model.handles[0][entry].placed -= 32'(desc_length(p.desc));
      o = model.outcome(0, p.desc);
      if (p.predicted_placed)
        model.handles[0][entry].placed += 32'(desc_length(p.desc));
      if (o.placed)
        p.choices.push_back(make_choice(o.cmd, 0));
      p.may_fail = 1'b1;
    end
  endfunction

  // PER-CYCLE MONITOR AND DRIVER
  // Everything is sampled and driven at the falling edge, so the gated
  // clock inside the slice never races the bench.
  task automatic cycle_step();
    int       pick;
    bit       in_sent;
    bit       ctl_sent;
    bit       wr_transfer;
    bit       walk_transfer;
    bit       in_allowed;
    bit [6:0] sent_entry;
    cycle++;
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    // RESET STATE
    if (!rst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    if (reset_low_cycles >= 4)
      checks_on = 1'b1;

    if (checks_on)
      monitor();

    // RESET AND WAKE
    rst_n = !reset_request;
    if (reset_request || bist_request || bist_start || rev_request || rev_ack || op_pending ||
        (stream.size() != 0 && stream[0].gap <= 1))
      wake_hold = 4;
    else if (wake_hold > 0)
      wake_hold--;
    wake = always_wake || wake_hold > 0;

    // WALKER ANSWER
    walk_rsp_valid = 1'b0;
    walk_rsp_tag   = 5'(random32());
    walk_rsp_ok    = 1'(random32());
    walk_rsp_ppn   = {8'(random32()), random32()};
    walk_rsp_write = 1'(random32());
    walk_rsp_gen   = 16'(random32());
    if (rst_n && reset_low_cycles == 0 && checks_on && (walk_random_order ? chance(85) : 1'b1)) begin
      pick = pick_answer();
      if (pick >= 0) begin
        xlate_t x;
        if (walks[pick].has_override)
          x = walks[pick].override;
        else
          x = model.walk(walks[pick].key, walks[pick].vpn);
        walk_rsp_valid = 1'b1;
        walk_rsp_tag   = walks[pick].tag;
        walk_rsp_ok    = x.ok;
        walk_rsp_ppn   = x.ok ? x.ppn : 40'(random32());
        walk_rsp_write = x.ok ? x.write : 1'(random32());
        walk_rsp_gen   = x.ok ? x.gen : 16'(random32());
        walks.delete(pick);
      end
    end

    // READIES
    if (!rst_n || !checks_on) begin
      wr_ready       = 1'b0;
      walk_req_ready = 1'b0;
    end else begin
      wr_ready       = !wr_block && chance(wr_ready_percent);
      walk_req_ready = chance(walk_ready_percent);
    end

    // OUTPUT TRANSFERS
    wr_transfer   = checks_on && wr_valid === 1'b1 && wr_ready;
    walk_transfer = checks_on && walk_req_valid === 1'b1 && walk_req_ready;
    if (walk_transfer)
      walk_accepted(walk_req_tag, walk_req_key, walk_req_vpn);
    if (wr_transfer)
      packet_written(wr_cmd);

    // REVOCATION AND BIST LEVELS
    rev_valid  = rev_request;
    rev_key    = rev_key_request;
    rev_gen    = rev_gen_request;
    bist_start = bist_request;

    // DESCRIPTORS AND OPERATIONS
    // Operations follow a ready latency of one cycle, descriptors one of in_latency.
    in_allowed = (in_latency == 2) ? in_ready_older : in_ready_last;
    in_valid  = 1'b0;
    ctl_valid = 1'b0;
    in_sent   = 1'b0;
    ctl_sent  = 1'b0;
    sent_entry = '0;
    if (rst_n && checks_on && stream.size() != 0 && stream[0].gap > 0) begin
      stream[0].gap--;
    end else if (rst_n && checks_on && wake_last && (descriptors_in_bist || (!bist_request && !bist_start))) begin
      for (int n = 0; n < 2 && stream.size() != 0; n++) begin
        if (stream[0].gap > 0) begin
          stream[0].gap--;
          break;
        end
        if (!stream[0].is_op && !in_sent && in_allowed) begin
          // the slice would take it ahead of the operation
          if (ctl_sent && handle_entry(desc_handle(stream[0].desc)) == sent_entry)
            break;
          in_valid = 1'b1;
          in_desc  = stream[0].desc;
          in_sent  = 1'b1;
          sent_entry = handle_entry(desc_handle(stream[0].desc));
          packet_sent(stream[0]);
          void'(stream.pop_front());
        end else if (stream[0].is_op && !ctl_sent && ctl_ready_last && !op_pending && !bist_request &&
                     !bist_start) begin
          ctl_valid  = 1'b1;
          ctl_op     = stream[0].op;
          ctl_entry  = stream[0].entry;
          ctl_epoch  = stream[0].epoch;
          ctl_length = stream[0].length;
          ctl_sent   = 1'b1;
          sent_entry = stream[0].entry;
          op_sent(stream[0]);
          void'(stream.pop_front());
        end else begin
          break;
        end
      end
    end
    if (!in_sent)
      in_desc = {random32(), random32(), random32(), random32(), random32()};
    if (!ctl_sent) begin
      ctl_op     = 2'(random32());
      ctl_entry  = 7'(random32());
      ctl_epoch  = 6'(random32());
      ctl_length = random32();
    end
    if (in_sent || ctl_sent)
      last_input_cycle = cycle;
    if (in_sent && cycle >= window_start && cycle < window_end)
      window_transfers++;

    if (checks_on && rst_n && in_ready === 1'b0 && !bist_start)
      in_ready_low_cycles++;

    // IDLE TRACKING
    if (checks_on && rst_n && busy === 1'b0 && wr_valid === 1'b0 && walk_req_valid === 1'b0 &&
        !in_sent && !ctl_sent && cycle > last_input_cycle + 3)
      idle_cycles++;
    else
      idle_cycles = 0;

    // HISTORY
    wake_last           = wake;
    in_ready_older      = in_ready_last;
    in_ready_last       = in_ready === 1'b1;
    ctl_ready_last      = ctl_ready === 1'b1;
    wr_valid_last       = wr_valid === 1'b1;
    wr_ready_last       = wr_ready;
    wr_cmd_last         = wr_cmd;
    walk_req_valid_last = walk_req_valid === 1'b1;
    walk_req_ready_last = walk_req_ready;
    walk_req_last       = {walk_req_key, walk_req_vpn, walk_req_tag};
    rev_valid_last      = rev_valid;
    rev_ack_last        = rev_ack === 1'b1;
    bist_start_last     = bist_start;
    bist_done_last      = bist_done === 1'b1;
    bist_fail_last      = bist_fail;
  endtask

  // OUTPUT CHECKS
  task automatic monitor();
    // in reset every handshake output is low
    if (reset_low_cycles == 2 && (in_ready !== 1'b0 || ctl_ready !== 1'b0))
      error($sformatf("in_ready %b ctl_ready %b two cycles after rst_n fell", in_ready, ctl_ready));
    if (reset_low_cycles >= 3) begin
      if (in_ready !== 1'b0 || ctl_ready !== 1'b0 || wr_valid !== 1'b0 || walk_req_valid !== 1'b0 ||
          rev_ack !== 1'b0 || ctl_rsp_valid !== 1'b0)
        error($sformatf("outputs not low in reset: in_ready %b ctl_ready %b wr_valid %b walk_req_valid %b rev_ack %b ctl_rsp_valid %b",
                        in_ready, ctl_ready, wr_valid, walk_req_valid, rev_ack, ctl_rsp_valid));
      return;
    end
    if (!rst_n)
      return;

    // no unknown on handshake outputs
    if ($isunknown({busy, in_ready, wr_valid, walk_req_valid, rev_ack, ctl_ready, ctl_rsp_valid, bist_done}))
      error("unknown value on a handshake output");
    if (wr_valid === 1'b1 && $isunknown(wr_cmd))
      error("unknown bits in wr_cmd");
    if (walk_req_valid === 1'b1 && $isunknown({walk_req_key, walk_req_vpn, walk_req_tag}))
      error("unknown bits in the walk request");

    // valid and command held until the transfer
    if (reset_low_cycles == 0 && wr_valid_last && !wr_ready_last && rst_n) begin
      if (wr_valid !== 1'b1)
        error("wr_valid dropped before the transfer");
      else if (wr_cmd !== wr_cmd_last)
        error("wr_cmd changed before the transfer");
    end
    if (reset_low_cycles == 0 && walk_req_valid_last && !walk_req_ready_last) begin
      if (walk_req_valid !== 1'b1)
        error("walk_req_valid dropped before the transfer");
      else if ({walk_req_key, walk_req_vpn, walk_req_tag} !== walk_req_last)
        error("walk request changed before the transfer");
    end

    // busy covers waiting work
    if (rev_ack === 1'b1 && busy !== 1'b1)
      error("busy low while rev_ack is high");
    if (wr_valid_last && wr_valid === 1'b1 && busy !== 1'b1)
      error("busy low while a write command waits");
    foreach (walks[i])
      if (walks[i].start_cycle + 2 < cycle && busy !== 1'b1) begin
        error($sformatf("busy low while the walk of tag %0d is in flight", walks[i].tag));
        break;
      end
    if (op_pending && op_cycle + 3 < cycle && ctl_rsp_valid !== 1'b1 && busy !== 1'b1)
      error("busy low while a handle operation is in flight");
    if (ctl_rsp_valid === 1'b1 && busy !== 1'b1)
      error("busy low in the cycle of a ctl_rsp_valid pulse");

    // revocation handshake
    if (rev_ack === 1'b1 && !rev_ack_last && !rev_valid_last)
      error("rev_ack rose with no revocation request");
    if (rev_ack_last && rev_valid_last && rev_ack !== 1'b1)
      error("rev_ack fell while rev_valid was high");
    if (rev_ack === 1'b1 && rev_valid_last && rev_acked_serial < rev_serial) begin
      rev_acked_serial = rev_serial;
      rev_in_progress  = 1'b0;
    end

    // BIST handshake
    if (bist_start_last && bist_start) begin
      bist_cycles++;
      if (bist_cycles >= 2 && (in_ready !== 1'b0 || ctl_ready !== 1'b0))
        error("in_ready or ctl_ready high during BIST");
      if (bist_cycles > 3 && bist_done !== 1'b1 && busy !== 1'b1)
        error("busy low while BIST runs");
      if (bist_done_last && bist_done !== 1'b1)
        error("bist_done fell while bist_start was high");
      if (bist_done_last && bist_fail !== bist_fail_last)
        error("bist_fail changed while bist_done was high");
    end else begin
      bist_cycles = 0;
    end
    if (bist_done === 1'b1 && !bist_done_last && !bist_start_last)
      error("bist_done rose with no BIST request");

    // operation responses
    if (ctl_rsp_valid === 1'b1)
      op_answered();
  endtask

  always @(negedge clk) begin
    cycle_step();
    -> cycle_event;
  end

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_event);
  endtask

  task automatic wait_stream(int timeout = 20000);
    longint limit;
    limit = cycle + timeout;
    while (stream.size() != 0 || op_pending) begin
      if (cycle > limit) begin
        error($sformatf("stream stuck with %0d items left, operation in flight %b", stream.size(), op_pending));
        finish_run();
      end
      @(cycle_event);
    end
  endtask

  // wait for an idle slice
  task automatic wait_idle(int timeout = 30000);
    longint limit;
    limit = cycle + timeout;
    wait_stream(timeout);
    while (!(walks.size() == 0 && !rev_request && rev_ack !== 1'b1 && idle_cycles >= 4)) begin
      if (cycle > limit) begin
        error($sformatf("slice not idle: %0d walks in flight (%0d held), busy %b, wr_valid %b",
                        walks.size(), held_count(), busy, wr_valid));
        foreach (packets[id])
          if (!packets[id].written && !packets[id].may_fail)
            error($sformatf("  packet %0d waiting: key %h vpn %h", id, desc_key(packets[id].desc),
                            desc_vpn(packets[id].desc, 0)));
        finish_run();
      end
      @(cycle_event);
    end
    resolve_packets();
  endtask

  function automatic int held_count();
    int n;
    n = 0;
    foreach (walks[i])
      if (walks[i].held)
        n++;
    return n;
  endfunction

  // counters of an idle slice
  task automatic check_counters();
    wait_idle();
    for (int c = 0; c < 4; c++)
      send_op(OP_COUNT, 7'(c), '0, '0, c != CNT_PARKED || parked_known);
    wait_stream();
    if (!parked_known)
      model.counters[0][CNT_PARKED] = last_count[CNT_PARKED];
  endtask

  task automatic read_entry(bit [6:0] entry, bit exact = 1'b1);
    send_op(OP_READ, entry, '0, '0, exact);
  endtask

  task automatic open_entry(bit [6:0] entry, bit [5:0] epoch, bit [31:0] length);
    send_op(OP_OPEN, entry, epoch, length);
  endtask

  task automatic close_entry(bit [6:0] entry);
    send_op(OP_CLOSE, entry);
  endtask

  // revocation handshake
  task automatic start_revocation(bit [31:0] key, bit [15:0] gen, bit reregister);
    revocation_started(key, gen, reregister);
    rev_key_request = key;
    rev_gen_request = gen;
    rev_request     = 1'b1;
  endtask

  task automatic revoke(bit [31:0] key, bit [15:0] gen, bit reregister, int hold = 3);
    start_revocation(key, gen, reregister);
    finish_revocation(hold);
  endtask

  task automatic finish_revocation(int hold);
    longint limit;
    limit = cycle + 20000;
    while (rev_ack !== 1'b1) begin
      if (cycle > limit) begin
        error($sformatf("no rev_ack for the revocation of key %h", rev_key_request));
        finish_run();
      end
      @(cycle_event);
    end
    wait_cycles(hold);
    rev_request = 1'b0;
    limit = cycle + 200;
    while (rev_ack !== 1'b0) begin
      if (cycle > limit) begin
        error("rev_ack stays high after rev_valid fell");
        finish_run();
      end
      @(cycle_event);
    end
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    @(cycle_event);
    drop_all();
    wait_cycles(length - 1);
    reset_request = 1'b0;
  endtask

  task automatic run_bist();
    wait_idle();
    start_bist();
    finish_bist();
  endtask

  task automatic start_bist();
    bist_request = 1'b1;
    bist_start_cycle = cycle + 1;
  endtask

  // The run is timed from the cycle that raises bist_start to the first
  // cycle with bist_done high, so the pin register of bist_start adds a
  // cycle to the plan's figure.
  task automatic finish_bist();
    longint limit;
    int     length;
    limit = cycle + 60000;
    while (bist_done !== 1'b1) begin
      if (cycle > limit) begin
        error("no bist_done");
        finish_run();
      end
      @(cycle_event);
    end
    length = int'(cycle - bist_start_cycle);
    $display("FIGURE bist_cycles %0d", length);
    if (length < BIST_CYCLES || length > BIST_CYCLES + 4)
      error($sformatf("BIST took %0d cycles, expected %0d and at most 4 more", length, BIST_CYCLES));
    if (bist_fail !== 5'b00000)
      error($sformatf("BIST failed on good macros: bist_fail %b", bist_fail));
    wait_cycles(random_range(2, 12));
    bist_request = 1'b0;
    limit = cycle + 50;
    while (bist_done !== 1'b0) begin
      if (cycle > limit) begin
        error("bist_done stays high after bist_start fell");
        finish_run();
      end
      @(cycle_event);
    end
    model.bist_slice(0);
    foreach (bist_cleared[e])
      bist_cleared[e] = 1'b1;
    wait_cycles(4);
  endtask

  // directed test settings
  task automatic settle_defaults();
    wr_ready_percent   = 100;
    walk_ready_percent = 100;
    walk_delay_min     = 2;
    walk_delay_max     = 6;
    walk_random_order  = 1'b0;
    wr_block           = 1'b0;
    in_order           = 1'b0;
    walks_forbidden    = 1'b0;
  endtask

  // TEST HELPERS
  task automatic map_range(bit [31:0] key, bit [35:0] first, int count, bit write = 1'b1);
    for (int i = 0; i < count; i++)
      map(key, first + 36'(i), write);
  endtask

  // one packet per page
  task automatic warm_pages(bit [31:0] key, bit [35:0] first, int count, bit [6:0] entry, bit [5:0] epoch);
    int id;
    for (int i = 0; i < count; i++)
      send_packet(key, first + 36'(i), 64 * i, 16, entry, epoch, id);
    wait_idle();
  endtask

  // packet in a page range
  task automatic send_in_range(bit [31:0] key, bit [35:0] first, int count, bit [6:0] entry, bit [5:0] epoch,
                               output int id, input int gap = 0, input int max_length = 4096);
    int page;
    int offset;
    int length;
    page   = random_range(0, count - 1);
    offset = random_range(0, 4095);
    if (page < count - 1 && offset > 0 && chance(30))
      length = random_range(4097 - offset, 4096);
    else
      length = random_range(1, 4096 - offset);
    if (length > max_length)
      length = max_length;
    send_packet(key, first + 36'(page), offset, length, entry, epoch, id, gap);
  endtask

  function automatic int walks_of(bit [31:0] key, bit [35:0] vpn);
    return walk_log.exists({key, vpn}) ? walk_log[{key, vpn}] : 0;
  endfunction

  function automatic xlate_t answer(bit ok, bit [39:0] ppn, bit write, bit [15:0] gen);
    xlate_t x;
    x.ok    = ok;
    x.ppn   = ppn;
    x.write = write;
    x.gen   = gen;
    return x;
  endfunction

  task automatic hold_page(bit [31:0] key, bit [35:0] vpn);
    held_pages.push_back({key, vpn});
  endtask

  task automatic release_walks(bit [31:0] key, bit [35:0] vpn);
    release_page(key, vpn, 1'b0, answer(1'b0, '0, 1'b0, '0));
  endtask

  // wait for a held walk
  task automatic wait_held(bit [31:0] key, bit [35:0] vpn, int count = 1);
    longint limit;
    limit = cycle + 2000;
    while (held_walks(key, vpn) < count) begin
      if (cycle > limit) begin
        error($sformatf("no walk of key %h vpn %h", key, vpn));
        finish_run();
      end
      @(cycle_event);
    end
  endtask

  // HITS
  task automatic test_hits();
    bit [31:0] key;
    bit [35:0] first;
    int        id;
    key   = 32'h1234_5001;
    first = 36'h0_0000_02A0;
    map_range(key, first, 8);
    open_entry(1, 6'd5, 32'hFFFF_0000);
    open_entry(2, 6'd9, 32'hFFFF_0000);
    warm_pages(key, first, 8, 1, 6'd5);

    // hit latency
    walks_forbidden = 1'b1;
    in_order        = 1'b1;
    wait_cycles(8);
    send_packet(key, first + 36'd3, 100, 200, 1, 6'd5, id);
    latency_id = id;
    wait_idle();
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    if (hit_latency < 0)
      error("hit latency not measured");

    // back-to-back hits
    window_start     = cycle + 40;
    window_end       = window_start + 1000;
    window_transfers = 0;
    for (int n = 0; n < 1400; n++)
      send_in_range(key, first, 8, (n % 3 == 0) ? 7'd2 : 7'd1, (n % 3 == 0) ? 6'd9 : 6'd5, id);
    wait_idle();
    if (cycle < window_end)
      error("hit stream ended before the measuring window");
    $display("FIGURE hit_accepts_per_1000_cycles %0d", window_transfers);
    if (window_transfers < 1000)
      error("back-to-back hits did not enter one a cycle");

    // write back-pressure
    wr_block = 1'b1;
    for (int n = 0; n < 80; n++)
      send_in_range(key, first, 8, 1, 6'd5, id);
    wait_cycles(120);
    wr_block         = 1'b0;
    wr_ready_percent = 40;
    wait_idle();
    read_entry(1);
    read_entry(2);
    wait_stream();

    // gated idle, then sparse hits
    wait_cycles(60);
    if (busy !== 1'b0)
      error("busy high on an idle slice");
    wr_ready_percent = 70;
    for (int n = 0; n < 200; n++)
      send_in_range(key, first, 8, 2, 6'd9, id, chance(30) ? random_range(1, 12) : 0);
    wait_idle();
    read_entry(2);
    check_counters();
  endtask

  // FILLS
  task automatic test_fills();
    bit [31:0] key;
    bit [31:0] other;
    bit [31:0] owner;
    bit [35:0] vpn [6];
    bit [35:0] a;
    bit [35:0] b;
    int        id;
    int        walks_before;
    int        fills;
    int        set;
    int        bank;
    bit [28:0] first_tag;
    key = 32'hF111_0001;
    open_entry(3, 6'd1, 32'hFFFF_0000);
    check_counters();
    parked_known = 1'b1;

    for (int t = 1; t <= 5; t++) begin
      vpn[t] = set_vpn(t, 5, 0);
      map(key, vpn[t]);
    end

    // four ways in turn
    for (int t = 1; t <= 4; t++) begin
      send_packet(key, vpn[t], 8 * t, 100, 3, 6'd1, id);
      wait_idle();
      model.count(0, CNT_PARKED);
    end

    walks_forbidden = 1'b1;
    for (int t = 1; t <= 4; t++)
      send_packet(key, vpn[t], 16 * t, 300, 3, 6'd1, id);
    wait_idle();
    walks_forbidden = 1'b0;

    // oldest way replaced
    send_packet(key, vpn[5], 0, 100, 3, 6'd1, id);
    wait_idle();
    model.count(0, CNT_PARKED);
    walks_forbidden = 1'b1;
    for (int t = 2; t <= 5; t++)
      send_packet(key, vpn[t], 0, 64, 3, 6'd1, id);
    wait_idle();
    walks_forbidden = 1'b0;
    walks_before = walks_of(key, vpn[1]);
    send_packet(key, vpn[1], 0, 64, 3, 6'd1, id);
    wait_idle();
    model.count(0, CNT_PARKED);
    if (walks_of(key, vpn[1]) != walks_before + 1)
      error("the page filled longest ago was not replaced");
    check_counters();

    // Every set of both banks, ways replaced in fill order. A set joins at
    // round (set + 2 * bank) % 4, so neighbouring fills replace different
    // ways. The second pass complements the key and the tags, so each key
    // and tag bit is stored and compared as 0 and as 1 in every way. Sets
    // and banks are walked as one loop of 128 slots, because Verilator
    // unrolls constant loops of up to 64 passes, and nested set loops made
    // the bench's C++ take most of an hour to compile.
    walk_delay_min = 0;
    walk_delay_max = 3;
    for (int pass = 0; pass < 2; pass++) begin
      owner = (pass == 0) ? key : ~key;
      first_tag = (pass == 0) ? 29'd8 : ~29'd15;
      for (int round = 0; round < 8; round++) begin
        fills = 0;
        for (int slot = 0; slot < 128; slot++) begin
          set  = slot / 2;
          bank = slot % 2;
          if (round >= (set + 2 * bank) % 4) begin
            map(owner, set_vpn(first_tag + 29'(round), set, bank));
            send_packet(owner, set_vpn(first_tag + 29'(round), set, bank), 8 * round, 64, 3, 6'd1, id);
            fills++;
          end
        end
        wait_idle();
        model.count(0, CNT_PARKED, fills);
      end
      walks_forbidden = 1'b1;
      for (int round = 4; round < 8; round++)
        for (int slot = 0; slot < 128; slot++)
          send_packet(owner, set_vpn(first_tag + 29'(round), slot / 2, slot % 2), 1024, 64, 3, 6'd1, id);
      wait_idle();
      walks_forbidden = 1'b0;
      check_counters();
    end
    revoke(~key, key_gen[~key], 1'b1, 0);

    // Revocation sweep over sets with mixed ways. The second pass swaps the
    // owners, so every way of every set is swept once holding the revoked key
    // and once holding another.
    other = 32'h0F0F_0002;
    for (int pass = 0; pass < 2; pass++) begin
      revoke(key, key_gen[key], 1'b1, 0);
      if (pass == 1)
        revoke(other, key_gen[other], 1'b1, 0);
      for (int round = 0; round < 4; round++) begin
        for (int slot = 0; slot < 128; slot++) begin
          set  = slot / 2;
          bank = slot % 2;
          owner = (((set % 2 == 0) == (round < 2)) != (pass == 1)) ? key : other;
          map(owner, set_vpn(20 + 4 * pass + round, set, bank));
          send_packet(owner, set_vpn(20 + 4 * pass + round, set, bank), 0, 64, 3, 6'd1, id);
        end
        wait_idle();
        model.count(0, CNT_PARKED, 128);
      end
      revoke(key, key_gen[key], 1'b1, 0);
      revoke(32'h0F0F_0003, 16'd1, 1'b0, 0);
      walks_forbidden = 1'b1;
      for (int round = 0; round < 4; round++)
        for (int slot = 0; slot < 128; slot++)
          if (((slot / 2 % 2 == 0) != (round < 2)) != (pass == 1))
            send_packet(other, set_vpn(20 + 4 * pass + round, slot / 2, slot % 2), 512, 64, 3, 6'd1, id);
      wait_idle();
      walks_forbidden = 1'b0;
      walks_before = walks_total;
      for (int round = 0; round < 4; round++)
        for (int slot = 0; slot < 128; slot++)
          if (((slot / 2 % 2 == 0) == (round < 2)) != (pass == 1))
            send_packet(key, set_vpn(20 + 4 * pass + round, slot / 2, slot % 2), 1024, 64, 3, 6'd1, id);
      wait_idle();
      model.count(0, CNT_PARKED, 256);
      if (walks_total != walks_before + 256)
        error($sformatf("%0d walks after the revocation of a key with 256 cached pages", walks_total - walks_before));
      check_counters();
    end

    // two fills to one set
    walk_delay_min = 0;
    walk_delay_max = 0;
    for (int v = 0; v < 8; v++) begin
      a = set_vpn(1, 20 + v, v % 2);
      b = set_vpn(2, 20 + v, v % 2);
      map(key, a);
      map(key, b);
      send_packet(key, a, 0, 512, 3, 6'd1, id);
      send_packet(key, b, 0, 512, 3, 6'd1, id, v / 2);
      wait_idle();
      model.count(0, CNT_PARKED, 2);
      walks_forbidden = 1'b1;
      send_packet(key, a, 1024, 512, 3, 6'd1, id);
      send_packet(key, b, 2048, 512, 3, 6'd1, id);
      wait_idle();
      walks_forbidden = 1'b0;
    end

    // answers in reverse order
    for (int v = 0; v < 4; v++) begin
      a = set_vpn(3, 40 + v, v % 2);
      b = set_vpn(4, 40 + v, v % 2);
      map(key, a);
      map(key, b);
      hold_page(key, a);
      hold_page(key, b);
      send_packet(key, a, 0, 256, 3, 6'd1, id);
      send_packet(key, b, 0, 256, 3, 6'd1, id);
      wait_held(key, a);
      wait_held(key, b);
      release_walks(key, b);
      wait_cycles(v);
      release_walks(key, a);
      wait_idle();
      model.count(0, CNT_PARKED, 2);
      walks_forbidden = 1'b1;
      send_packet(key, a, 8, 256, 3, 6'd1, id);
      send_packet(key, b, 8, 256, 3, 6'd1, id);
      wait_idle();
      walks_forbidden = 1'b0;
    end

    // crossing fills, first page first
    for (int v = 0; v < 4; v++) begin
      a = set_vpn(5, 50 + v, 0);
      map(key, a);
      map(key, a + 36'd1);
      walk_sequence.delete();
      send_packet(key, a, 4000, 400, 3, 6'd1, id);
      if (v % 2)
        send_packet(key, a, 100, 400, 3, 6'd1, id);
      wait_idle();
      if (walk_sequence.size() != 2 || walk_sequence[0] != {key, a} || walk_sequence[1] != {key, a + 36'd1})
        error("a crossing packet with both pages cold did not walk its first page and then its second");
      send_packet(key, a + 36'd1, 100, 400, 3, 6'd1, id);
      wait_idle();
      walks_forbidden = 1'b1;
      send_packet(key, a, 3000, 2000, 3, 6'd1, id);
      wait_idle();
      walks_forbidden = 1'b0;
    end
    parked_known = 1'b0;
    read_entry(3);
    check_counters();
  endtask

  // ANCHOR
  task automatic test_anchor();
    bit [31:0] key [8];
    int        id;
    for (int k = 0; k < 8; k++) begin
      key[k] = 32'hA0C0_0000 + 32'(k);
      map(key[k], 36'h100);
      map(key[k], 36'h101);
      map(key[k], 36'h180);
      map(key[k], 36'h181);
      open_entry(7'(10 + k), 6'(k), 32'hFFFF_0000);
    end

    // fixed answer delay, in order
    for (int delay = 0; delay < 24; delay += 5) begin
      walk_delay_min = delay;
      walk_delay_max = delay;
      for (int k = 0; k < 8; k++)
        send_packet(key[k], (k % 2) ? 36'h180 : 36'h100, 4000, 1000, 7'(10 + k), 6'(k), id);
      wait_idle();
    end

    // random delay and order
    walk_delay_min     = 3;
    walk_delay_max     = 40;
    walk_random_order  = 1'b1;
    walk_ready_percent = 80;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 2; n++)
        for (int k = 0; k < 8; k++) begin
          send_packet(key[k], 36'h100, random_range(3000, 4095), random_range(1100, 4092), 7'(10 + k), 6'(k), id);
          send_packet(key[k], 36'h180, random_range(2048, 4095), 4096, 7'(10 + k), 6'(k), id);
        end
      wait_idle();
    end
    for (int k = 0; k < 8; k++)
      read_entry(7'(10 + k));
    check_counters();
  endtask

  // REPLAYS
  task automatic test_replays();
    bit [31:0] key;
    bit [35:0] page;
    int        id;
    int        combo;
    key = 32'hD2D2_0002;
    open_entry(4, 6'd33, 32'hFFFF_0000);
    combo = 0;
    for (int delay = 0; delay < 10; delay++) begin
      walk_delay_min = delay;
      walk_delay_max = delay;
      for (int gap = 0; gap < 10; gap++) begin
        page = set_vpn(1 + combo / 64, combo % 64, combo % 2);
        map(key, page);
        send_packet(key, page, 0, 1000, 4, 6'd33, id);
        send_packet(key, page, 1000, 1000, 4, 6'd33, id, gap);
        send_packet(key, page, 2000, 1000, 4, 6'd33, id);
        send_packet(key, page, 3000, 1000, 4, 6'd33, id, 1);
        send_packet(key, page, 3500, 500, 4, 6'd33, id, 1);
        wait_idle();
        combo++;
      end
    end

    // a crossing miss and followers on its second page
    for (int delay = 0; delay < 3; delay++) begin
      walk_delay_min = delay;
      walk_delay_max = delay;
      for (int gap = 0; gap < 4; gap++) begin
        page = set_vpn(8 + combo / 64, combo % 64, 0);
        map(key, page);
        map(key, page + 36'd1);
        send_packet(key, page, 3000, 2000, 4, 6'd33, id);
        send_packet(key, page + 36'd1, 0, 100, 4, 6'd33, id, gap);
        send_packet(key, page + 36'd1, 200, 100, 4, 6'd33, id);
        send_packet(key, page, 100, 100, 4, 6'd33, id);
        wait_idle();
        combo++;
      end
    end

    // A follower that misses while the fault of its page closes the group
    // must replay and walk again, not wait on the closed group. The gaps
    // sweep its miss across that cycle.
    for (int delay = 0; delay < 3; delay++) begin
      walk_delay_min = delay;
      walk_delay_max = delay;
      for (int gap = 0; gap < 12; gap++) begin
        page = set_vpn(40 + delay, 2 * gap, gap % 2);
        send_packet(key, page, 0, 100, 4, 6'd33, id);
        send_packet(key, page, 200, 100, 4, 6'd33, id, gap);
        wait_idle();
      end
    end

    // the same with random answer order and walker stalls
    walk_delay_min     = 0;
    walk_delay_max     = 8;
    walk_random_order  = 1'b1;
    walk_ready_percent = 60;
    for (int n = 0; n < 300; n++) begin
      if (n % 6 == 0) begin
        page = set_vpn(16 + combo / 64, combo % 64, combo % 2);
        map(key, page);
        map(key, page + 36'd1);
        combo++;
      end
      send_in_range(key, page, 2, 4, 6'd33, id, chance(40) ? random_range(1, 3) : 0);
    end
    wait_idle();
    read_entry(4);
    check_counters();
  endtask

  // PARKING
  task automatic test_parking();
    bit [31:0] key;
    bit [35:0] page;
    int        id;
    int        low_before;
    desc_t     d;
    key = 32'hC0DE_0004;
    open_entry(5, 6'd12, 32'hFFFF_0000);
    check_counters();

    // forty misses behind slow walks
    parked_known   = 1'b1;
    walk_delay_min = 150;
    walk_delay_max = 250;
    low_before     = in_ready_low_cycles;
    for (int n = 0; n < 40; n++) begin
      page = set_vpn(1, n, n % 2);
      map(key, page);
      send_packet(key, page, 0, 2048, 5, 6'd12, id);
    end
    wait_idle();
    if (in_ready_low_cycles == low_before)
      error("in_ready never fell during a burst of 40 misses");
    model.count(0, CNT_PARKED, 40);
    check_counters();
    parked_known = 1'b0;

    // replays that miss again
    walk_delay_min     = 10;
    walk_delay_max     = 60;
    walk_random_order  = 1'b1;
    walk_ready_percent = 60;
    for (int n = 0; n < 30; n++) begin
      page = set_vpn(2, 2 * n, 0);
      map(key, page);
      map(key, page + 36'd1);
      send_packet(key, page, 4096 - 100 * (n + 1), 3000, 5, 6'd12, id);
      if (n % 3 == 0)
        send_packet(key, page + 36'd1, 0, 64, 5, 6'd12, id);
    end
    wait_idle();

    // full buffer, walks released singly
    walk_delay_min     = 0;
    walk_delay_max     = 2;
    walk_random_order  = 1'b0;
    walk_ready_percent = 100;
    for (int n = 0; n < 24; n++) begin
      page = set_vpn(3, n, n % 2);
      map(key, page);
      hold_page(key, page);
      send_packet(key, page, 0, 128, 5, 6'd12, id);
      send_packet(key, set_vpn(1, n, n % 2), 0, 64, 5, 6'd12, id);
    end
    wait_cycles(300);
    if (held_count() != PARK_DEPTH)
      error($sformatf("%0d walks out with every walk held, expected one for each of the %0d parking entries",
                      held_count(), PARK_DEPTH));
    for (int n = 0; n < 24; n++) begin
      release_walks(key, set_vpn(3, n, n % 2));
      wait_cycles(random_range(1, 15));
    end
    wait_idle();

    // Admission beside a part-full buffer. The first eight misses take
    // entries and tags 0 to 7, and releasing low tags frees those entries.
    // Free entries are needed only for new descriptors between the pins and
    // the tag compare that can miss, so with two free a stream that mixes
    // hits with descriptors failing their format check, and with three free
    // a stream of hits, must enter one a cycle.
    for (int n = 0; n < 4; n++) begin
      map(key, set_vpn(6, n, n % 2));
      send_packet(key, set_vpn(6, n, n % 2), 0, 64, 5, 6'd12, id);
    end
    wait_idle();
    for (int n = 0; n < PARK_DEPTH; n++) begin
      page = set_vpn(7, n, n % 2);
      map(key, page);
      hold_page(key, page);
      send_packet(key, page, 0, 100, 5, 6'd12, id);
    end
    wait_cycles(100);
    if (held_count() != PARK_DEPTH)
      error($sformatf("%0d walks held, expected %0d", held_count(), PARK_DEPTH));
    for (int free_entries = 2; free_entries <= 3; free_entries++) begin
      foreach (walks[i])
        if (walks[i].tag < free_entries && walks[i].held)
          release_walks(key, walks[i].vpn);
      wait_cycles(40);
      window_start     = cycle + 10;
      window_end       = window_start + 60;
      window_transfers = 0;
      for (int n = 0; n < 100; n++) begin
        d = packet(key, set_vpn(6, n % 4, n % 2), 64 * (n % 8), 64, 5, 6'd12, id);
        if (free_entries == 2 && n % 3 == 0)
          d[127:112] = 16'h0010;
        send(d, id);
      end
      wait_stream();
      if (window_transfers != 60)
        error($sformatf("%0d descriptors entered in 60 cycles with %0d parking entries free", window_transfers,
                        free_entries));
    end
    for (int n = 0; n < PARK_DEPTH; n++)
      release_walks(key, set_vpn(7, n, n % 2));
    wait_idle();

    // faults in a full buffer
    walk_delay_min    = 40;
    walk_delay_max    = 120;
    walk_random_order = 1'b1;
    for (int n = 0; n < 30; n++) begin
      page = set_vpn(4, n, n % 2);
      if (n % 3 != 0)
        map(key, page);
      send_packet(key, page, 0, 200, 5, 6'd12, id);
      send_packet(key, page, 200, 200, 5, 6'd12, id);
    end
    wait_idle();
    walk_delay_min = 20;
    walk_delay_max = 60;
    for (int n = 0; n < 40; n++) begin
      page = set_vpn(5, n, n % 2);
      map(key, page);
      send_packet(key, page, 0, 300, 5, 6'd12, id);
    end
    wait_idle();
    read_entry(5);
    check_counters();
  endtask

  // HANDLES
  task automatic test_handles();
    bit [31:0] key;
    bit [35:0] first;
    bit [35:0] page;
    int        id;
    int        parked_id;
    int        bad_lengths [4];
    desc_t     d;
    key   = 32'h0BAD_F00D;
    first = 36'h0_0000_0700;
    map_range(key, first, 8);
    map(key, 36'h800, 1'b0);
    map(key, 36'h801);
    map(key, 36'h811);
    map(key, 36'h812, 1'b0);
    map(key, 36'h81F);
    open_entry(8, 6'd21, 32'hFFFF_0000);
    warm_pages(key, first, 8, 8, 6'd21);
    walks_forbidden = 1'b1;
    in_order        = 1'b1;

    // never opened entry, wrong epoch, bad formats
    send_packet(key, first, 0, 100, 100, 6'd0, id);
    send_packet(key, first, 0, 100, 8, 6'd22, id);
    for (int bit_index = 0; bit_index < 16; bit_index += 5) begin
      id = next_id;
      next_id++;
      d  = desc_make(key, {first, 12'd0}, handle_make(slice_field, 8, 6'd21), 16'd64, new_buf(id),
                     16'(1 << bit_index));
      send(d, id);
    end
    bad_lengths = '{0, 4097, 65535, 8192};
    for (int i = 0; i < 4; i++) begin
      id = next_id;
      next_id++;
      d  = desc_make(key, {first, 12'd0}, handle_make(slice_field, 8, 6'd21), 16'(bad_lengths[i]), new_buf(id));
      send(d, id);
    end
    send_packet(key, first, 0, 4096, 8, 6'd21, id);
    wait_idle();
    walks_forbidden = 1'b0;

    // permission and faults
    send_packet(key, 36'h800, 0, 100, 8, 6'd21, id);
    send_packet(key, 36'h800, 4000, 200, 8, 6'd21, id);
    send_packet(key, 36'h801, 0, 100, 8, 6'd21, id);
    send_packet(key, 36'h811, 4000, 200, 8, 6'd21, id);
    send_packet(key, 36'h820, 0, 100, 8, 6'd21, id);
    send_packet(key, 36'h81F, 4090, 100, 8, 6'd21, id);
    wait_idle();
    send_packet(key, 36'h800, 8, 100, 8, 6'd21, id);
    send_packet(key, 36'h811, 3000, 2000, 8, 6'd21, id);
    wait_idle();
    read_entry(8);
    wait_stream();

    // message bound
    walks_forbidden = 1'b1;
    open_entry(11, 6'd1, 32'd3000);
    send_packet(key, first, 0, 2000, 11, 6'd1, id);
    send_packet(key, first + 36'd1, 0, 1500, 11, 6'd1, id);
    send_packet(key, first + 36'd2, 0, 1000, 11, 6'd1, id);
    send_packet(key, first + 36'd3, 0, 1, 11, 6'd1, id);
    read_entry(11);
    open_entry(12, 6'd2, 32'd4096);
    send_packet(key, first + 36'd4, 3000, 3000, 12, 6'd2, id);
    send_packet(key, first + 36'd4, 3000, 1097, 12, 6'd2, id);
    send_packet(key, first + 36'd5, 3000, 1096, 12, 6'd2, id);
    read_entry(12);
    open_entry(13, 6'd3, 32'd0);
    send_packet(key, first, 0, 1, 13, 6'd3, id);
    open_entry(14, 6'd4, 32'hFFFF_FFFF);
    for (int n = 0; n < 20; n++)
      send_packet(key, first + 36'(n % 7), 2048, 4096, 14, 6'd4, id);
    read_entry(14);
    wait_idle();

    // operations among packets
    wr_ready_percent = 60;
    open_entry(20, 6'd7, 32'd100000);
    send_packet(key, first, 0, 1000, 20, 6'd7, id);
    read_entry(20);
    send_packet(key, first + 36'd1, 0, 500, 20, 6'd7, id);
    close_entry(20);
    send_packet(key, first + 36'd2, 0, 500, 20, 6'd7, id);
    open_entry(20, 6'd8, 32'd5000);
    send_packet(key, first + 36'd3, 1000, 3000, 20, 6'd8, id);
    send_packet(key, first + 36'd4, 0, 100, 20, 6'd7, id);
    send_packet(key, first + 36'd5, 0, 2500, 20, 6'd8, id);
    send_packet(key, first + 36'd6, 0, 2000, 20, 6'd8, id);
    read_entry(20);
    close_entry(20);
    read_entry(20);
    wait_idle();

    // read behind held writes
    wr_block = 1'b1;
    open_entry(30, 6'd30, 32'hFFFF_0000);
    for (int n = 0; n < 2; n++)
      send_in_range(key, first, 8, 30, 6'd30, id);
    read_entry(30);
    wait_cycles(80);
    if (stream.size() == 0 && !op_pending)
      error("read answered while the writes of earlier packets were held back");
    wr_block = 1'b0;
    wait_idle();
    wr_ready_percent = 100;
    walks_forbidden  = 1'b0;
    in_order         = 1'b0;

    // parked across a reopen
    page = 36'h900;
    map(key, page);
    open_entry(40, 6'd3, 32'd100000);
    wait_stream();
    hold_page(key, page);
    send_packet(key, page, 0, 700, 40, 6'd3, parked_id);
    wait_held(key, page);
    wait_cycles(20);
    expect_fail(parked_id);
    close_entry(40);
    open_entry(40, 6'd4, 32'd100000);
    send_packet(key, page, 1000, 800, 40, 6'd4, id);
    send_packet(key, first, 0, 100, 40, 6'd3, id);
    wait_cycles(30);
    release_walks(key, page);
    wait_idle();
    read_entry(40);
    check_counters();

    // every entry, epochs differing between entries e and e + 64
    walks_forbidden = 1'b1;
    for (int entry = 0; entry < 128; entry++) begin
      open_entry(7'(entry), 6'(entry * 5 + (entry / 64) * 11), 32'd10000 + 32'(entry));
      send_packet(key, first + 36'(entry % 8), 0, entry + 1, 7'(entry), 6'(entry * 5 + (entry / 64) * 11), id);
    end
    for (int entry = 0; entry < 128; entry++)
      read_entry(7'(entry));
    wait_idle();

    // complemented epochs, odd entries closed, packets after all operations
    for (int entry = 0; entry < 128; entry++) begin
      open_entry(7'(entry), ~6'(entry * 5 + (entry / 64) * 11), 32'd20000);
      if (entry % 2)
        close_entry(7'(entry));
    end
    for (int entry = 0; entry < 128; entry++)
      send_packet(key, first + 36'(entry % 8), 0, 200, 7'(entry), ~6'(entry * 5 + (entry / 64) * 11), id);
    for (int entry = 0; entry < 128; entry++)
      read_entry(7'(entry));
    wait_idle();
    walks_forbidden = 1'b0;
    check_counters();
  endtask

  // REVOKE
  task automatic test_revoke();
    bit [31:0] key_a;
    bit [31:0] key_c;
    bit [31:0] key_d;
    bit [35:0] first;
    bit [35:0] cold [2];
    int        id;
    int        parked [$];
    int        walks_before;
    key_a = 32'hBEEF_0A01;
    key_c = 32'hBEEF_0C03;
    key_d = 32'hBEEF_0D04;
    first = 36'h0_0000_0500;
    cold[0] = 36'h600;
    cold[1] = 36'h602;
    map_range(key_a, first, 4);
    map(key_a, cold[0]);
    map(key_a, cold[1]);
    open_entry(50, 6'd2, 32'hFFFF_0000);
    open_entry(51, 6'd3, 32'hFFFF_0000);
    warm_pages(key_a, first, 4, 50, 6'd2);

    // parked and in-flight packets
    hold_page(key_a, cold[0]);
    hold_page(key_a, cold[1]);
    for (int n = 0; n < 5; n++) begin
      send_packet(key_a, cold[n % 2], 100 * n, 100, 50, 6'd2, id);
      parked.push_back(id);
    end
    wait_held(key_a, cold[0]);
    wait_held(key_a, cold[1]);
    wait_cycles(20);
    foreach (parked[i])
      expect_fail(parked[i]);
    wr_ready_percent = 70;
    for (int n = 0; n < 300; n++)
      send_in_range(key_a, first, 4, (n % 2) ? 7'd50 : 7'd51, (n % 2) ? 6'd2 : 6'd3, id);
    wait_cycles(60);
    walks_before = walks_of(key_a, first);
    revoke(key_a, key_gen[key_a], 1'b1, random_range(0, 20));
    wait_stream();
    release_walks(key_a, cold[0]);
    release_walks(key_a, cold[1]);
    wait_idle();
    if (walks_of(key_a, first) == walks_before)
      error("no walk of a revoked page after rev_ack");
    walks_before = walks_of(key_a, cold[0]);
    send_packet(key_a, cold[0], 0, 100, 50, 6'd2, id);
    wait_idle();
    if (walks_of(key_a, cold[0]) == walks_before)
      error("the answer of a walk across a revocation was installed");
    check_counters();

    // revoked generation and faults
    map_range(key_c, 36'h700, 3);
    revoke(key_c, key_gen[key_c], 1'b0, 2);
    walk_delay_min = 5;
    walk_delay_max = 30;
    for (int n = 0; n < 4; n++)
      send_packet(key_c, 36'h700, 500 * n, 400, 50, 6'd2, id);
    send_packet(key_c, 36'h701, 0, 100, 50, 6'd2, id);
    send_packet(key_c, 36'h701, 4000, 500, 50, 6'd2, id);
    for (int n = 0; n < 3; n++)
      send_packet(key_d, 36'h300, 100 * n, 100, 51, 6'd3, id);
    send_packet(key_d, 36'h301, 4000, 200, 51, 6'd3, id);
    wait_idle();

    // no stranded entries
    walk_delay_min = 20;
    walk_delay_max = 60;
    walk_random_order = 1'b1;
    for (int n = 0; n < 40; n++) begin
      map(key_a, set_vpn(9, n, n % 2));
      send_packet(key_a, set_vpn(9, n, n % 2), 0, 64, 51, 6'd3, id);
    end
    wait_idle();

    // Four kept revocations. Each place in the list is checked by several
    // answers at different cycles.
    for (int r = 1; r <= 3; r++) begin
      revoke(32'hEEEE_0000 + 32'(r), 16'(r), 1'b0, r);
      for (int n = 0; n < 4; n++) begin
        map(key_c, 36'h710 + 36'(4 * r + n));
        send_packet(key_c, 36'h710 + 36'(4 * r + n), 0, 100, 50, 6'd2, id, n);
      end
      wait_idle();
    end
    send_packet(key_c, 36'h702, 0, 100, 50, 6'd2, id);
    wait_idle();
    revoke(32'hEEEE_0004, 16'd4, 1'b0, 0);
    send_packet(key_c, 36'h702, 0, 100, 50, 6'd2, id);
    send_packet(key_c, 36'h700, 0, 100, 50, 6'd2, id);
    wait_idle();

    // rev_ack waits for held writes
    warm_pages(key_a, first, 4, 50, 6'd2);
    wr_block = 1'b1;
    for (int n = 0; n < 6; n++)
      send_in_range(key_a, first, 4, 50, 6'd2, id);
    wait_stream();
    wait_cycles(20);
    start_revocation(key_a, key_gen[key_a], 1'b1);
    wait_cycles(150);
    if (rev_ack === 1'b1)
      error("rev_ack while write commands of earlier packets were held back");
    wr_block = 1'b0;
    finish_revocation(2);
    wait_idle();

    // full buffer of one key at the revocation
    map_range(key_a, 36'hA00, 16);
    for (int n = 0; n < 16; n++)
      hold_page(key_a, 36'hA00 + 36'(n));
    parked.delete();
    for (int n = 0; n < 16; n++) begin
      send_packet(key_a, 36'hA00 + 36'(n), 0, 100, 50, 6'd2, id);
      parked.push_back(id);
    end
    wait_cycles(300);
    if (held_count() != PARK_DEPTH)
      error($sformatf("%0d walks out with every walk held, expected one for each of the %0d parking entries",
                      held_count(), PARK_DEPTH));
    foreach (parked[i])
      if (held_walks(key_a, 36'hA00 + 36'(i)) != 0)
        expect_fail(parked[i]);
    revoke(key_a, key_gen[key_a], 1'b1, 1);
    for (int n = 0; n < 16; n++)
      release_walks(key_a, 36'hA00 + 36'(n));
    wait_idle();

    // full buffer waiting on revoked generations
    map_range(key_c, 36'hB00, 16);
    revoke(key_c, key_gen[key_c], 1'b0, 0);
    for (int n = 0; n < 16; n++) begin
      hold_page(key_c, 36'hB00 + 36'(n));
      send_packet(key_c, 36'hB00 + 36'(n), 0, 100, 50, 6'd2, id);
    end
    wait_cycles(300);
    for (int n = 0; n < 16; n++)
      release_walks(key_c, 36'hB00 + 36'(n));
    wait_idle();

    // back-to-back revocations
    walk_delay_min = 2;
    walk_delay_max = 20;
    for (int n = 0; n < 200; n++)
      send_in_range(key_a, first, 4, 50, 6'd2, id);
    wait_cycles(30);
    revoke(key_a, key_gen[key_a], 1'b1, 40);
    revoke(key_a, key_gen[key_a], 1'b1, 0);
    revoke(key_d, 16'd9, 1'b0, 5);
    wait_idle();
    read_entry(50, 1'b0);
    read_entry(51, 1'b0);
    check_counters();
  endtask

  // STALE
  task automatic test_stale();
    bit [31:0] key;
    bit [31:0] other;
    bit [35:0] page;
    bit [15:0] old_gen;
    int        first_id;
    int        id;
    int        walks_before;
    key   = 32'h57A1_E001;
    other = 32'h0711_1E22;
    open_entry(60, 6'd17, 32'hFFFF_0000);
    map(other, 36'h10);

    // answer before or after the next packet
    for (int variant = 0; variant < 4; variant++) begin
      page = set_vpn(2 + variant, 7 * variant, variant % 2);
      map(key, page);
      hold_page(key, page);
      send_packet(key, page, 0, 400, 60, 6'd17, first_id);
      wait_held(key, page);
      wait_cycles(15);
      expect_fail(first_id);
      old_gen = key_gen[key];
      revoke(key, old_gen, 1'b1, variant);
      revoke(other, key_gen[other], 1'b1, 1);
      unhold_page(key, page);
      walks_before = walks_of(key, page);
      if (variant < 2) begin
        release_page(key, page, 1'b1, answer(1'b1, new_ppn(), 1'b1, (variant == 0) ? key_gen[key] : old_gen));
        wait_idle();
        send_packet(key, page, 1000, 400, 60, 6'd17, id);
      end else begin
        send_packet(key, page, 1000, 400, 60, 6'd17, id);
        wait_cycles(25);
        if (variant == 3)
          allow_fail(id);
        release_page(key, page, 1'b1, answer(1'b1, new_ppn(), 1'b1, (variant == 2) ? key_gen[key] : old_gen));
      end
      wait_idle();
      if (walks_of(key, page) == walks_before)
        error("no new walk after an answer that crossed a revocation");

      // the page now holds the new translation
      send_packet(key, page, 2000, 400, 60, 6'd17, id);
      wait_idle();
    end

    // waiters arriving after the revocation
    page = set_vpn(9, 3, 1);
    map(key, page);
    hold_page(key, page);
    send_packet(key, page, 0, 100, 60, 6'd17, first_id);
    wait_held(key, page);
    wait_cycles(10);
    expect_fail(first_id);
    revoke(key, key_gen[key], 1'b1, 0);
    revoke(other, key_gen[other], 1'b1, 0);
    for (int n = 0; n < 4; n++)
      send_packet(key, page, 100 * (n + 1), 100, 60, 6'd17, id, 2);
    wait_stream();
    wait_cycles(20);
    release_walks(key, page);
    wait_idle();
    read_entry(60, 1'b0);
    check_counters();
  endtask

  // STALE MARK OF EVERY WALK GROUP
  task automatic test_stale_groups();
    bit [31:0] filler;
    bit [31:0] key;
    bit [35:0] page;
    bit [35:0] filler_page;
    bit [1:0]  seen [PARK_DEPTH];   // key polarities revoked under each walk tag
    int        first_id;
    int        joiner_id;
    int        id;
    int        tag;
    int        walks_before;
    filler = 32'h0F11_0C44;
    open_entry(61, 6'd9, 32'hFFFF_0000);
    foreach (seen[t])
      seen[t] = 2'b00;

    for (int group = 0; group < PARK_DEPTH; group++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        key  = polarity ? ~32'h57A1_E001 : 32'h57A1_E001;
        page = set_vpn(29'(40 + 2 * group + polarity), 9 + group, polarity);
        map(key, page);

        // lower groups held by walks of another key
        for (int n = 0; n < group; n++) begin
          filler_page = set_vpn(29'(80 + 2 * group + polarity), n, n % 2);
          map(filler, filler_page);
          hold_page(filler, filler_page);
          send_packet(filler, filler_page, 64 * n, 64, 61, 6'd9, id);
        end
        for (int n = 0; n < group; n++)
          wait_held(filler, set_vpn(29'(80 + 2 * group + polarity), n, n % 2));

        hold_page(key, page);
        send_packet(key, page, 0, 200, 61, 6'd9, first_id);
        wait_held(key, page);
        tag = -1;
        foreach (walks[i])
          if (walks[i].key == key && walks[i].vpn == page)
            tag = walks[i].tag;
        if (tag >= 0 && tag < PARK_DEPTH)
          seen[tag][polarity] = 1'b1;

        // revoke with the walk out, then a miss joins the stale group
        expect_fail(first_id);
        revoke(key, key_gen[key], 1'b1, 1);
        unhold_page(key, page);
        walks_before = walks_of(key, page);
        send_packet(key, page, 1000, 200, 61, 6'd9, joiner_id);
        wait_stream();
        wait_cycles(10);

        // The answer carries the new generation, so only the stale mark
        // keeps it from being installed.
        release_page(key, page, 1'b1, answer(1'b1, new_ppn(), 1'b1, key_gen[key]));
        for (int n = 0; n < group; n++)
          release_walks(filler, set_vpn(29'(80 + 2 * group + polarity), n, n % 2));
        wait_idle();
        if (walks_of(key, page) == walks_before)
          error($sformatf("walk tag %0d: no new walk of key %h after its answer crossed a revocation", tag, key));
      end

    foreach (seen[t])
      if (seen[t] != 2'b11)
        error($sformatf("walk tag %0d was revoked in flight with key polarities %b, expected both", t, seen[t]));
    read_entry(61, 1'b0);
    check_counters();
  endtask

  // RESET
  task automatic test_reset();
    bit [31:0] key;
    bit [35:0] first;
    int        id;
    int        walks_before;
    key   = 32'h5E5E_0007;
    first = 36'h0_0000_0C00;
    map_range(key, first, 8);
    for (int round = 0; round < 3; round++) begin
      open_entry(70, 6'd1, 32'hFFFF_0000);
      open_entry(71, 6'd2, 32'hFFFF_0000);
      warm_pages(key, first, 4, 70, 6'd1);

      // traffic in flight
      walk_delay_min     = 10;
      walk_delay_max     = 80;
      walk_random_order  = 1'b1;
      wr_ready_percent   = 50;
      for (int n = 0; n < 120; n++)
        send_in_range(key, first, 8, (n % 2) ? 7'd70 : 7'd71, (n % 2) ? 6'd1 : 6'd2, id);
      read_entry(70, 1'b0);
      wait_cycles(random_range(40, 150));
      if (round == 1) begin
        wr_block = 1'b1;
        wait_cycles(20);
        start_revocation(key, key_gen[key], 1'b1);
        wait_cycles(5);
      end
      walks_before = walks_of(key, first);
      apply_reset(4 + 5 * round);
      wr_block         = 1'b0;
      wr_ready_percent = 100;

      // accesses right after reset
      send_packet(key, first, 0, 100, 70, 6'd1, id);
      open_entry(72, 6'd5, 32'hFFFF_0000);
      send_packet(key, first, 0, 100, 72, 6'd5, id);
      read_entry(70);
      read_entry(71);
      wait_idle();
      if (walks_of(key, first) == walks_before)
        error("a page cached before reset did not walk after it");
      check_counters();
    end

    // reset clears the kept revocations
    revoke(key, key_gen[key], 1'b0, 0);
    send_packet(key, first + 36'd5, 0, 100, 70, 6'd1, id);
    wait_idle();
    apply_reset(4);
    open_entry(70, 6'd3, 32'hFFFF_0000);
    send_packet(key, first + 36'd5, 100, 100, 70, 6'd3, id);
    wait_idle();
    check_counters();
  endtask

  // BIST
  task automatic test_bist();
    bit [31:0] key;
    bit [35:0] first;
    int        id;
    int        walks_before;
    int        parked [$];
    bit [31:0] other;
    key   = 32'hB157_0008;
    first = 36'h0_0000_0E00;
    map_range(key, first, 8);
    for (int round = 0; round < 2; round++) begin
      open_entry(90, 6'(round + 1), 32'hFFFF_0000);
      open_entry(127, 6'(round + 9), 32'hFFFF_0000);
      warm_pages(key, first, 8, 90, 6'(round + 1));
      for (int n = 0; n < 100; n++)
        send_in_range(key, first, 8, (n % 2) ? 7'd90 : 7'd127, (n % 2) ? 6'(round + 1) : 6'(round + 9), id);
      wait_idle();
      check_counters();

      run_bist();
      read_entry(90);
      read_entry(127);
      send_packet(key, first, 0, 100, 90, 6'(round + 1), id);
      wait_idle();

      // translations were invalidated
      open_entry(90, 6'(round + 3), 32'hFFFF_0000);
      walks_before = walks_of(key, first + 36'd2);
      send_packet(key, first + 36'd2, 0, 100, 90, 6'(round + 3), id);
      wait_idle();
      if (walks_of(key, first + 36'd2) == walks_before)
        error("a page cached before BIST did not walk after it");
      for (int n = 0; n < 200; n++)
        send_in_range(key, first, 8, 90, 6'(round + 3), id);
      wait_idle();
      read_entry(90);
      check_counters();
    end

    // BIST keeps the kept revocations
    other = 32'hB157_0009;
    map(other, 36'h40);
    revoke(other, key_gen[other], 1'b0, 0);
    run_bist();
    open_entry(91, 6'd1, 32'hFFFF_0000);
    send_packet(other, 36'h40, 0, 100, 91, 6'd1, id);
    wait_idle();

    // BIST over parked packets and packets in the pipeline
    open_entry(90, 6'd20, 32'hFFFF_0000);
    warm_pages(key, first, 8, 90, 6'd20);
    for (int n = 0; n < 4; n++) begin
      map(key, first + 36'(16 + n));
      hold_page(key, first + 36'(16 + n));
      send_packet(key, first + 36'(16 + n), 0, 100, 90, 6'd20, id);
      parked.push_back(id);
    end
    for (int n = 0; n < 4; n++)
      wait_held(key, first + 36'(16 + n));
    wr_ready_percent = 50;
    for (int n = 0; n < 30; n++)
      send_in_range(key, first, 8, 90, 6'd20, id);
    wait_stream();
    wait_cycles(random_range(0, 6));
    start_bist();
    foreach (parked[i])
      expect_fail(parked[i]);
    foreach (packets[pending_id])
      if (!packets[pending_id].written)
        allow_fail(pending_id);
    foreach (walks[i])
      walks[i].stale = 1'b1;
    finish_bist();
    wr_ready_percent = 100;
    for (int n = 0; n < 4; n++)
      release_walks(key, first + 36'(16 + n));
    wait_idle();

    // answers of walks that BIST crossed are not installed
    open_entry(90, 6'd21, 32'hFFFF_0000);
    read_entry(90);
    walks_before = walks_total;
    for (int n = 0; n < 4; n++)
      send_packet(key, first + 36'(16 + n), 200, 100, 90, 6'd21, id);
    wait_idle();
    if (walks_total != walks_before + 4)
      error($sformatf("%0d walks after BIST for 4 pages whose walks BIST crossed", walks_total - walks_before));
    read_entry(90);
    read_entry(127);
    check_counters();
  endtask

  // RANDOM
  task automatic test_random();
    bit [31:0] keys [5];
    bit [6:0]  entries [6];
    bit [5:0]  epochs [6];
    int        id;
    int        k;
    int        e;
    int        page;
    int        offset;
    int        length;
    desc_t     d;
    for (int i = 0; i < 5; i++) begin
      keys[i] = random32();
      for (int p = 0; p < 40; p++)
        if (!chance(6))
          map(keys[i], 36'(i * 4096 + p), !chance(6));
    end
    for (int i = 0; i < 6; i++) begin
      entries[i] = 7'(random_range(0, 127));
      for (int j = 0; j < i; j++)
        if (entries[j] == entries[i])
          entries[i] = entries[i] + 7'd1;
      epochs[i] = 6'(random32());
      open_entry(entries[i], epochs[i], 32'hF000_0000 + random32() % 32'h0100_0000);
    end
    wait_stream();

    for (int phase = 0; phase < 6; phase++) begin
      walk_delay_min     = random_range(0, 5);
      walk_delay_max     = walk_delay_min + random_range(0, 60);
      walk_random_order  = 1'b1;
      walk_ready_percent = random_range(40, 100);
      wr_ready_percent   = random_range(30, 100);
      for (int n = 0; n < 250; n++) begin
        k      = random_range(0, 4);
        e      = random_range(0, 5);
        page   = random_range(0, 39);
        offset = random_range(0, 4095);
        length = chance(30) ? random_range(1, 4096) : random_range(1, 600);
        id = next_id;
        next_id++;
        d  = desc_make(keys[k], {36'(k * 4096 + page), 12'(offset)},
                       handle_make(slice_field, entries[e], chance(3) ? epochs[e] + 6'd1 : epochs[e]),
                       chance(2) ? 16'(random_range(4097, 65535)) : 16'(length), new_buf(id),
                       chance(2) ? 16'(random32()) : 16'd0);
        send(d, id, chance(15) ? random_range(1, 30) : 0);
        if (chance(2))
          read_entry(entries[random_range(0, 5)], 1'b0);
      end
      wait_cycles(random_range(50, 400));
      if (phase % 2 == 1) begin
        k = random_range(0, 4);
        revoke(keys[k], key_gen[keys[k]], 1'b1, random_range(0, 10));
      end
      wait_idle();
      check_counters();
      e = random_range(0, 5);
      epochs[e] = epochs[e] + 6'(random_range(1, 63));
      close_entry(entries[e]);
      open_entry(entries[e], epochs[e], 32'hF000_0000);
      wait_cycles(random_range(0, 80));
    end
  endtask


  // BUSY HITS
  task automatic test_busy_hits();
    bit [31:0] key;
    bit [35:0] first;
    bit [35:0] page;
    int        id;
    int        low_before;
    int        cold;
    item_t     later [$];
    key   = 32'h1A7E_0002;
    first = set_vpn(3, 0, 0);
    map_range(key, first, 8);
    open_entry(21, 6'd4, 32'hFFFF_0000);
    open_entry(22, 6'd7, 32'hFFFF_0000);
    open_entry(23, 6'd1, 32'hFFFF_0000);
    warm_pages(key, first, 8, 21, 6'd4);
    entry_ordered[21] = 1'b1;
    entry_ordered[22] = 1'b1;

    // back-to-back hits
    walks_forbidden  = 1'b1;
    in_order         = 1'b1;
    window_start     = cycle + 40;
    window_end       = window_start + 1000;
    window_transfers = 0;
    for (int n = 0; n < 1400; n++)
      send_in_range(key, first, 8, (n % 3 == 0) ? 7'd22 : 7'd21, (n % 3 == 0) ? 6'd7 : 6'd4, id);
    wait_idle();
    if (cycle < window_end)
      error("hit stream ended before the measuring window");
    $display("FIGURE busy_hit_accepts_per_1000_cycles %0d", window_transfers);
    if (window_transfers < 1000)
      error($sformatf("%0d hits entered in 1000 cycles", window_transfers));
    walks_forbidden = 1'b0;
    in_order        = 1'b0;
    read_entry(21);
    read_entry(22);
    wait_stream();

    // Hits among misses. The misses use entry 23 and sets 8 to 63, so the
    // hit pages in sets 0 to 3 are never evicted and keep their order.
    cold = 0;
    for (int round = 0; round < 3; round++) begin
      walk_delay_min     = (round == 0) ? 100 : 5;
      walk_delay_max     = (round == 0) ? 200 : 40;
      walk_random_order  = round != 0;
      walk_ready_percent = (round == 2) ? 50 : 100;
      low_before         = in_ready_low_cycles;
      for (int n = 0; n < 400; n++) begin
        if (n % 9 == 4) begin
          page = set_vpn(29'(16 + cold / 56), 8 + cold % 56, cold % 2);
          map(key, page);
          send_packet(key, page, random_range(0, 2000), random_range(1, 2000), 23, 6'd1, id);
          cold++;
        end else begin
          send_in_range(key, first, 8, (n % 2) ? 7'd22 : 7'd21, (n % 2) ? 6'd7 : 6'd4, id, 0, 2048);
        end
      end
      wait_idle();
      if (in_ready_low_cycles == low_before)
        error($sformatf("in_ready never fell in round %0d of hits among misses", round));
    end
    read_entry(21);
    read_entry(22);
    read_entry(23);
    check_counters();
    settle_defaults();

    // write back-pressure
    low_before = in_ready_low_cycles;
    for (int round = 0; round < 4; round++) begin
      wr_ready_percent = (round % 2) ? 30 : 80;
      for (int n = 0; n < 300; n++)
        send_in_range(key, first, 8, (n % 2) ? 7'd22 : 7'd21, (n % 2) ? 6'd7 : 6'd4, id);
      wait_cycles(60);
      wr_block = 1'b1;
      wait_cycles(random_range(20, 60));
      wr_block = 1'b0;
      wait_idle();
    end
    if (in_ready_low_cycles == low_before)
      error("in_ready never fell under write back-pressure");
    wr_ready_percent = 100;
    read_entry(21);
    read_entry(22);
    check_counters();

    // Fills beside the hits. Short walks and cold pages keep the fill port
    // busy, so lookups wait while hits arrive.
    walk_delay_min = 0;
    walk_delay_max = 3;
    for (int n = 0; n < 600; n++) begin
      if (n % 4 == 1) begin
        page = set_vpn(29'(16 + cold / 56), 8 + cold % 56, cold % 2);
        map(key, page);
        send_packet(key, page, 64, 64, 23, 6'd1, id);
        cold++;
      end else begin
        send_in_range(key, first, 8, (n % 2) ? 7'd22 : 7'd21, (n % 2) ? 6'd7 : 6'd4, id, 0, 1024);
      end
    end
    wait_idle();
    read_entry(23);
    check_counters();
    settle_defaults();

    // Hits up to and across a BIST request. Descriptors keep to in_ready
    // alone, so some are presented after bist_start rises; each must be
    // taken and placed or failed and counted.
    descriptors_in_bist = 1'b1;
    for (int n = 0; n < 400; n++)
      send_in_range(key, first, 8, (n % 2) ? 7'd22 : 7'd21, (n % 2) ? 6'd7 : 6'd4, id);
    wait_cycles(150);
    start_bist();
    wait_cycles(8);
    foreach (packets[pending_id])
      if (!packets[pending_id].written)
        allow_fail(pending_id);
    entry_last_id.delete();

    // The rest go after BIST, so that they are predicted on closed entries.
    later = stream;
    stream.delete();
    finish_bist();
    foreach (later[i])
      stream.push_back(later[i]);
    wait_idle();
    descriptors_in_bist = 1'b0;
    check_counters();

    // after BIST, cold translations and fresh entries
    open_entry(21, 6'd5, 32'hFFFF_0000);
    open_entry(22, 6'd8, 32'hFFFF_0000);
    warm_pages(key, first, 8, 21, 6'd5);
    window_start     = cycle + 40;
    window_end       = window_start + 500;
    window_transfers = 0;
    in_order         = 1'b1;
    walks_forbidden  = 1'b1;
    for (int n = 0; n < 700; n++)
      send_in_range(key, first, 8, (n % 3 == 0) ? 7'd22 : 7'd21, (n % 3 == 0) ? 6'd8 : 6'd5, id);
    wait_idle();
    if (window_transfers < 500)
      error($sformatf("%0d hits entered in 500 cycles after BIST", window_transfers));
    read_entry(21);
    read_entry(22);
    check_counters();
  endtask

  // PARK REOPEN
  task automatic test_park_reopen();
    bit [31:0] key;
    bit [31:0] other;
    bit [35:0] cold;
    bit [35:0] warm;
    int        parked_id;
    int        id;
    int        walks_before;
    bit [31:0] failed_before;
    key  = 32'h9E09_0005;
    cold = set_vpn(12, 9, 1);
    warm = set_vpn(12, 10, 0);
    map(key, cold);
    map(key, warm);
    open_entry(8, 6'd1, 32'hFFFF_0000);
    warm_pages(key, warm, 1, 8, 6'd1);
    open_entry(9, 6'd5, 32'd1000);
    check_counters();
    failed_before = last_count[CNT_FAILED];

    // parked behind a held walk
    hold_page(key, cold);
    send_packet(key, cold, 0, 500, 9, 6'd5, parked_id);
    wait_held(key, cold);
    wait_cycles(20);

    // The last open gives the entry back the parked packet's epoch, so the
    // packet must fail because it was parked across the close and open, not
    // on its epoch.
    expect_fail(parked_id);
    close_entry(9);
    open_entry(9, 6'd6, 32'd1000);
    close_entry(9);
    open_entry(9, 6'd5, 32'd1000);
    wait_stream();

    // answer and replay before the new message
    release_walks(key, cold);
    wait_cycles(40);

    // new message fills the entry
    send_packet(key, warm, 100, 500, 9, 6'd5, id);
    send_packet(key, warm, 600, 500, 9, 6'd5, id);
    read_entry(9);
    wait_idle();
    check_counters();
    if (last_count[CNT_FAILED] != failed_before + 32'd1)
      error($sformatf("failure counter grew by %0d across the reopen, expected 1",
                      last_count[CNT_FAILED] - failed_before));

    // Misses on their way to the parking buffer when an open passes. Each
    // carries the epoch of the open behind it, so only the open can fail it.
    for (int gap = 0; gap < 6; gap++) begin
      cold = set_vpn(13, gap, gap % 2);
      map(key, cold);
      hold_page(key, cold);
      send_packet(key, cold, 0, 100, 9, 6'(10 + gap), parked_id);
      send_op(OP_OPEN, 9, 6'(10 + gap), 32'd1000, 1'b1, gap);
      wait_stream();
      expect_fail(parked_id);
      release_walks(key, cold);
      wait_cycles(40);
      send_packet(key, warm, 2000, 100, 9, 6'(10 + gap), id);
      read_entry(9);
      wait_idle();
    end

    // The open frees the parked entry while its walk is still out, and a miss
    // of another key on the same page takes it. That miss must walk for itself,
    // and the first answer must be installed for its own key.
    other = 32'h9E09_0006;
    cold  = set_vpn(13, 20, 0);
    map(key, cold);
    map(other, cold);
    hold_page(key, cold);
    send_packet(key, cold, 0, 100, 9, 6'd15, parked_id);
    wait_held(key, cold);
    wait_cycles(20);
    expect_fail(parked_id);
    open_entry(9, 6'd20, 32'd1000);
    wait_stream();
    wait_cycles(20);
    walks_before = walks_of(other, cold);
    send_packet(other, cold, 100, 100, 9, 6'd20, id);
    wait_cycles(40);
    if (walks_of(other, cold) == walks_before)
      error("a miss did not walk while another key's walk of its page was out");
    release_walks(key, cold);
    wait_idle();
    walks_before = walks_of(key, cold);
    send_packet(key, cold, 200, 100, 9, 6'd20, id);
    read_entry(9);
    wait_idle();
    if (walks_of(key, cold) != walks_before)
      error("the answer of a walk whose parking entry was reused was not installed for its key");
    check_counters();
  endtask

  // PARK GROUPS
  task automatic test_park_groups();
    bit [31:0] key_h;
    bit [31:0] key_k;
    bit [31:0] key_j;
    bit [35:0] hot;
    bit [35:0] cold_j;
    int        depth;
    int        id;
    int        parked [$];
    int        hits [$];
    int        hits_written;
    bit [31:0] failed_before;
    longint    limit;
    bit        done;
    key_h  = 32'h6A0C_0011;
    key_k  = 32'h6A0C_0022;
    key_j  = 32'h6A0C_0033;
    hot    = set_vpn(14, 40, 0);
    cold_j = set_vpn(16, 41, 1);
    depth  = PARK_DEPTH;
    map(key_h, hot);
    map(key_j, cold_j);
    open_entry(1, 6'd3, 32'hFFFF_0000);
    open_entry(2, 6'd4, 32'hFFFF_0000);
    warm_pages(key_h, hot, 1, 1, 6'd3);
    check_counters();
    failed_before = last_count[CNT_FAILED];

    // every walk tag held by key K
    for (int n = 0; n < depth; n++) begin
      map(key_k, set_vpn(15, n, n % 2));
      hold_page(key_k, set_vpn(15, n, n % 2));
      send_packet(key_k, set_vpn(15, n, n % 2), 0, 100, 1, 6'd3, id);
      parked.push_back(id);
    end
    for (int n = 0; n < depth; n++)
      wait_held(key_k, set_vpn(15, n, n % 2));
    wait_cycles(20);

    // revoke K with its walks still out
    foreach (parked[i])
      expect_fail(parked[i]);
    revoke(key_k, key_gen[key_k], 1'b1, 2);
    send_op(OP_COUNT, 7'(CNT_FAILED));
    wait_stream();
    if (last_count[CNT_FAILED] != failed_before + 32'(depth))
      error($sformatf("failure counter grew by %0d at the revocation of %0d parked packets",
                      last_count[CNT_FAILED] - failed_before, depth));
    if (held_count() != depth)
      error($sformatf("%0d walks held after the revocation, expected %0d", held_count(), depth));

    // a miss with no free tag, then hits
    send_packet(key_j, cold_j, 0, 200, 1, 6'd3, id);
    for (int n = 0; n < 10; n++) begin
      send_packet(key_h, hot, 256 * n, 100, 2, 6'd4, id);
      hits.push_back(id);
    end
    read_entry(2);
    limit = cycle + 500;
    done  = 1'b0;
    while (cycle < limit && !done) begin
      @(cycle_event);
      hits_written = 0;
      foreach (hits[i])
        if (packets.exists(hits[i]) && packets[hits[i]].written)
          hits_written++;
      done = hits_written == 10 && stream.size() == 0 && !op_pending;
    end
    if (!done) begin
      error($sformatf("%0d of 10 hits placed, read of entry 2 %s, in 500 cycles with every walk tag held",
                      hits_written, (stream.size() == 0 && !op_pending) ? "answered" : "not answered"));
    end else begin
      if (packets[hits[9]].sent_cycle - packets[hits[0]].sent_cycle != 9)
        error($sformatf("10 hits entered over %0d cycles beside a parked miss",
                        packets[hits[9]].sent_cycle - packets[hits[0]].sent_cycle + 1));
      if (packets[hits[9]].written_cycle - packets[hits[0]].written_cycle != 9)
        error($sformatf("10 hits placed over %0d cycles beside a parked miss",
                        packets[hits[9]].written_cycle - packets[hits[0]].written_cycle + 1));
    end
    if (walks_of(key_j, cold_j) != 0)
      error("a miss walked while every walk tag was held");

    // The hold lasts its full length even when the hits are done early.
    wait_cycles(int'(limit - cycle));
    for (int n = 0; n < depth; n++)
      release_walks(key_k, set_vpn(15, n, n % 2));
    wait_idle();
    if (walks_of(key_j, cold_j) == 0)
      error("the miss parked without a tag never walked");
    read_entry(1);
    read_entry(2);
  endtask

  task automatic run_test(string name);
    case (name)
      "hits":        test_hits();
      "fills":       test_fills();
      "anchor":      test_anchor();
      "replays":     test_replays();
      "parking":     test_parking();
      "handles":     test_handles();
      "revoke":      test_revoke();
      "stale":       test_stale();
      "reset":       test_reset();
      "bist":        test_bist();
      "random":      test_random();
      "busy_hits":   test_busy_hits();
      "park_reopen": test_park_reopen();
      "park_groups": test_park_groups();
      "stale_groups": test_stale_groups();
      default:       error($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    string names [$];
    int    start;
    model = new();
    errors = 0;
    cycle = 0;
    placed_total = 0;
    failed_total = 0;
    checked_total = 0;
    walks_total = 0;
    next_id = 1;
    watchdog_cycles = 400000;
    reset_request = 1'b1;
    rev_request = 1'b0;
    rev_key_request = '0;
    rev_gen_request = '0;
    bist_request = 1'b0;
    always_wake = 1'b0;
    parked_known = 1'b0;
    checks_on = 1'b0;
    reset_low_cycles = 0;
    wake_hold = 4;
    wake_last = 1'b1;
    in_ready_last = 1'b0;
    in_ready_older = 1'b0;
    ctl_ready_last = 1'b0;
    wr_valid_last = 1'b0;
    wr_ready_last = 1'b0;
    wr_cmd_last = '0;
    walk_req_valid_last = 1'b0;
    walk_req_ready_last = 1'b0;
    walk_req_last = '0;
    rev_valid_last = 1'b0;
    rev_ack_last = 1'b0;
    bist_start_last = 1'b0;
    bist_done_last = 1'b0;
    bist_fail_last = '0;
    bist_cycles = 0;
    idle_cycles = 0;
    last_input_cycle = 0;
    rev_serial = 0;
    rev_acked_serial = 0;
    rev_in_progress = 1'b0;
    rev_key_active = '0;
    last_written_id = 0;
    in_ready_low_cycles = 0;
    window_start = 0;
    window_end = 0;
    window_transfers = 0;
    hit_latency = -1;
    latency_id = -1;
    op_pending = 1'b0;
    for (int c = 0; c < 4; c++)
      last_count[c] = '0;
    settle_defaults();

    rst_n = 1'b0;
    wake = 1'b1;
    in_valid = 1'b0;
    in_desc = '0;
    wr_ready = 1'b0;
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_tag = '0;
    walk_rsp_ok = 1'b0;
    walk_rsp_ppn = '0;
    walk_rsp_write = 1'b0;
    walk_rsp_gen = '0;
    rev_valid = 1'b0;
    rev_key = '0;
    rev_gen = '0;
    ctl_valid = 1'b0;
    ctl_op = '0;
    ctl_entry = '0;
    ctl_epoch = '0;
    ctl_length = '0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "hits";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("in_latency=%d", in_latency_default))
      in_latency_default = 1;
    in_latency = in_latency_default;
    descriptors_in_bist = 1'b0;
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    void'(random32());
    slice_field = 3'(seed + 2);
    $display("dpe_slice_tb test=%s seed=%0d in_latency %0d period %0.3f ns", test_name, seed, in_latency,
             period_ns);

    wait_cycles(10);
    reset_request = 1'b0;
    wait_cycles(2);

    // +test takes a comma-separated list, each test after a reset of its own
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        wait_idle();
        check_counters();
        apply_reset(4);
        wait_cycles(4);
        settle_defaults();
        in_latency       = in_latency_default;
        parked_known     = 1'b0;
        latency_id       = -1;
        window_start     = 0;
        window_end       = 0;
        window_transfers = 0;
        entry_ordered.delete();
      end
      run_test(names[i]);
    end

    wait_idle();
    check_counters();
    finish_run();
  end

endmodule
