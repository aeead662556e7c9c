`timescale 1ns/1ps

module dpe_top_tb;
  import dpe_model_pkg::*;

  // CONSTANTS
  localparam int PORTS = 4;
  localparam int HOSTS = 2;

  localparam bit [31:0] IDCODE_VALUE = 32'h1D9E_0001;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SEGSEL = 4'b0010;
  localparam bit [3:0] IR_BIST = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam int PLACE = 1;
  localparam int FAIL = 2;
  localparam int EITHER = 3;

  localparam int WRITABLE = 0;
  localparam int READ_ONLY = 1;
  localparam int FAULT = 2;

  localparam bit [31:0] OPEN_LENGTH = 32'h4000_0000;  // never reached in a run
  localparam int HIT_LATENCY_MAX = 11;

  // CLOCKS
  real period_ns;
  real skew_ns;
  reg clk;
  reg csr_clk;
  reg tck;
  longint cycle;

  initial begin
    real high_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    skew_ns = period_ns / 8.0;
    clk = 1'b0;
    #0.25;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    csr_clk = 1'b0;
    #1.37;
    forever #2.0 csr_clk = ~csr_clk;
  end

  initial begin
    tck = 1'b0;
    #7.13;
    forever #10.0 tck = ~tck;
  end

  // DEVICE UNDER TEST
  reg rst_n;
  reg csr_rst_n;
  reg trst_n;
  reg test_mode;

  reg desc_valid [PORTS];
  reg [159:0] desc_data [PORTS];
  wire desc_ready [PORTS];

  wire host_valid [HOSTS];
  wire [96:0] host_cmd [HOSTS];
  reg host_ready [HOSTS];

  wire walk_req_valid;
  reg walk_req_ready;
  wire [31:0] walk_req_key;
  wire [35:0] walk_req_vpn;
  wire [7:0] walk_req_tag;
  reg walk_rsp_valid;
  wire walk_rsp_ready;
  reg [7:0] walk_rsp_tag;
  reg walk_rsp_ok;
  reg [39:0] walk_rsp_ppn;
  reg walk_rsp_write;
  reg [15:0] walk_rsp_gen;

  reg csr_req;
  reg csr_we;
  reg [5:0] csr_addr;
  reg [31:0] csr_wdata;
  wire csr_ack;
  wire [31:0] csr_rdata;

  reg tms;
  reg tdi;
  wire tdo;

  wire [15:0] scan_out;

  dpe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .desc0_valid    (desc_valid[0]),
    .desc0_data     (desc_data[0]),
    .desc0_ready    (desc_ready[0]),
    .desc1_valid    (desc_valid[1]),
    .desc1_data     (desc_data[1]),
    .desc1_ready    (desc_ready[1]),
    .desc2_valid    (desc_valid[2]),
    .desc2_data     (desc_data[2]),
    .desc2_ready    (desc_ready[2]),
    .desc3_valid    (desc_valid[3]),
    .desc3_data     (desc_data[3]),
    .desc3_ready    (desc_ready[3]),
    .host0_valid    (host_valid[0]),
    .host0_cmd      (host_cmd[0]),
    .host0_ready    (host_ready[0]),
    .host1_valid    (host_valid[1]),
    .host1_cmd      (host_cmd[1]),
    .host1_ready    (host_ready[1]),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_key   (walk_req_key),
    .walk_req_vpn   (walk_req_vpn),
    .walk_req_tag   (walk_req_tag),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_tag   (walk_rsp_tag),
    .walk_rsp_ok    (walk_rsp_ok),
    .walk_rsp_ppn   (walk_rsp_ppn),
    .walk_rsp_write (walk_rsp_write),
    .walk_rsp_gen   (walk_rsp_gen),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  // RESULTS
  int errors;
  int checks;
  bit finishing;
  int packets_accepted;
  int host_write_count;
  int host_port_writes [HOSTS];
  int walks_total;
  int csr_accesses;

  function automatic void fail(input string message);
    if (finishing)
      return;
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    $display("BENCH packets %0d, host writes %0d, walks %0d, register accesses %0d, checks %0d, errors %0d",
             packets_accepted, host_write_count, walks_total, csr_accesses, checks, errors);
    finishing = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(errors)
    if (errors >= 25 && !finishing) begin
      $display("too many errors, run stopped");
      finish_run();
    end

  // REFERENCE MODEL
  dpe_model model;

  // Pages and generations
  int key_gen [bit [31:0]];
  int revoked_floor [bit [31:0]];
  int answer_gen [bit [67:0]];
  bit walk_hold [bit [67:0]];

  // Revocations not yet seen complete
  bit [31:0] rev_keys [$];
  int rev_gens [$];
  longint rev_times [$];

  // Page kind coded in the VPN
  function automatic int page_kind(input bit [35:0] vpn);
    if (vpn[35:34] == 2'b10)
      return FAULT;
    if (vpn[35:34] == 2'b01)
      return READ_ONLY;
    return WRITABLE;
  endfunction

  function automatic bit [23:0] page_hash(input bit [31:0] key, input bit [35:0] vpn);
    bit [63:0] mix;
    mix = ({28'd0, vpn} * 64'h9E37_79B9_7F4A_7C15) ^ ({32'd0, key} * 64'hC2B2_AE3D_27D4_EB4F);
    return mix[47:24] ^ mix[23:0];
  endfunction

  // The generation sits in the PPN, so every host write says which registration it used
  function automatic bit [39:0] page_ppn(input bit [31:0] key, input bit [35:0] vpn, input int gen);
    return {gen[15:0], page_hash(key, vpn)};
  endfunction

  function automatic int current_gen(input bit [31:0] key);
    return key_gen.exists(key) ? key_gen[key] : 1;
  endfunction

  function automatic int floor_of(input bit [31:0] key);
    return revoked_floor.exists(key) ? revoked_floor[key] : 0;
  endfunction

  function automatic void map_on_demand(input bit [31:0] key, input bit [35:0] vpn);
    if (page_kind(vpn) != FAULT && !model.page_table.exists({key, vpn}))
      model.map_page(key, vpn, page_ppn(key, vpn, current_gen(key)), page_kind(vpn) == WRITABLE,
                     current_gen(key));
  endfunction

  // New registration of a key
  function automatic void register_key(input bit [31:0] key, input int gen);
    key_gen[key] = gen;
    foreach (model.page_table[index])
      if (index[67:36] == key)
        model.map_page(key, index[35:0], page_ppn(key, index[35:0], gen), model.page_table[index].write, gen);
  endfunction

  // What the walker answers now
  function automatic xlate_t page_answer(input bit [31:0] key, input bit [35:0] vpn);
    xlate_t answer;
    map_on_demand(key, vpn);
    answer = model.walk(key, vpn);
    if (answer.ok && answer_gen.exists({key, vpn})) begin
      answer.gen = answer_gen[{key, vpn}];
      answer.ppn = page_ppn(key, vpn, answer_gen[{key, vpn}]);
    end
    return answer;
  endfunction

  function automatic int host_port_of(input int slice);
    return (slice % 4) < 2 ? 0 : 1;
  endfunction

  // PACKETS
  class Packet;
    int id;
    desc_t desc;
    int port;
    int slice;
    int entry;
    bit [31:0] key;
    bit [35:0] vpn;
    int length;
    int segments;
    int outcome;
    int serial;
    bit accepted;
    bit dropped;
    bit hit;
    bit warm;               // hit when accepted, whatever forgot it later
    bit ordered;
    int overtaken_by;
    int writes;
    int write_gen;          // generation of its first write
    int life;
    longint accept_cycle;
    longint valid_cycle;
  endclass

  Packet packets[$];
  int port_queue [PORTS][$];
  int order_queue [PORTS][SLICES][$];
  int outstanding[$];

  // Counts since the last rst_n
  int slice_accepted [SLICES];
  int slice_placed [SLICES];
  int slice_walks [SLICES];

  // Bytes written per entry
  bit [31:0] handle_written [SLICES*ENTRIES];
  int handle_serial [SLICES*ENTRIES];
  int serial_count;
  bit in_bist [SLICES];

  longint warm_time [bit [70:0]];

  function automatic bit is_warm(input int slice, input bit [31:0] key, input bit [35:0] vpn);
    bit [70:0] index;
    index = {slice[2:0], key, vpn};
    return warm_time.exists(index) && cycle >= warm_time[index];
  endfunction

  // The payload address carries the packet number.
  function automatic Packet send(input int port, input int slice, input int entry, input int epoch,
                                 input bit [31:0] key, input bit [35:0] vpn, input bit [11:0] page_offset,
                                 input int length, input bit [15:0] rsvd = 16'd0, input int forced = 0);
    Packet p;
    outcome_t predicted;
    p = new;
    p.id = packets.size();
    p.port = port;
    p.slice = slice;
    p.entry = entry;
    p.key = key;
    p.vpn = vpn;
    p.length = length;
    p.desc = desc_make(key, {vpn, page_offset}, handle_make(slice, entry, epoch), length[15:0],
                       {p.id[18:0], 13'd0}, rsvd);
    p.segments = desc_format_ok(p.desc) ? desc_pages(p.desc) : 1;
    predicted = model.outcome_with(slice, p.desc, page_answer(key, vpn), page_answer(key, vpn + 36'd1));
    if (forced != 0) begin
      p.outcome = forced;
    end else begin
      p.outcome = predicted.placed ? PLACE : FAIL;
      model.commit(slice, p.desc, predicted);
    end
    p.serial = handle_serial[slice * ENTRIES + entry];
    p.valid_cycle = -1;
    p.overtaken_by = -1;
    packets.push_back(p);
    port_queue[port].push_back(p.id);
    return p;
  endfunction

  function automatic void send_one(input int port, input int slice, input int entry, input int epoch,
                                   input bit [31:0] key, input bit [35:0] vpn, input bit [11:0] page_offset,
                                   input int length);
    Packet p;
    p = send(port, slice, entry, epoch, key, vpn, page_offset, length);
  endfunction

  function automatic int random_length(input bit [11:0] page_offset);
    int room;
    room = 4096 - page_offset;
    case ($urandom_range(3))
      0: return $urandom_range(room, 1);
      1: return room < 64 ? room : $urandom_range(64, 1);
      default: return $urandom_range(room < 1500 ? room : 1500, 1);
    endcase
  endfunction

  // CLOCK-DOMAIN ENGINE
  bit armed;
  int life;
  int reset_edges;
  int ready_cycles;
  bit taken [PORTS];
  int desc_rate;
  bit host_hold [HOSTS];
  int host_rate;

  class Walk;
    bit [7:0] tag;
    bit [31:0] key;
    bit [35:0] vpn;
    longint due;
    int rev_serial;
    bit presented;
  endclass

  Walk walks[$];
  bit answer_taken;
  int walk_delay_min;
  int walk_delay_max;
  int walk_ready_rate;
  int rev_serial [bit [31:0]];

  // Revoked generation write watch
  bit [31:0] watch_key;
  int watch_gen;
  longint watch_from;
  int watch_writes;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (armed) begin
      check_reset_outputs();
      sample_receive();
      sample_hosts();
      sample_walker();
      watch_arbiter();
      if (cycle % 64 == 0)
        prune_outstanding();
    end
    #(skew_ns);
    drive_receive();
    drive_hosts();
    drive_walker();
  end

  // descN_ready is gated by the reset. The other outputs come from flops, so the first edge after rst_n
  // falls still shows their values from before it.
  function automatic void check_reset_outputs();
    if (!rst_n && reset_edges >= 1)
      for (int port = 0; port < PORTS; port++)
        if (desc_ready[port])
          fail($sformatf("desc%0d_ready high in reset", port));
    if (!rst_n && reset_edges >= 2) begin
      for (int port = 0; port < HOSTS; port++)
        if (host_valid[port])
          fail($sformatf("host%0d_valid high in reset", port));
      if (walk_req_valid)
        fail("walk_req_valid high in reset");
      if (walk_rsp_ready)
        fail("walk_rsp_ready high in reset");
      checks++;
    end
    if (!rst_n) begin
      ready_cycles = 0;
    end else begin
      for (int port = 0; port < PORTS; port++)
        if (desc_ready[port] && ready_cycles == 0)
          ready_cycles = 1;
      if (ready_cycles != 0)
        ready_cycles++;
      if (ready_cycles > 4 && !walk_rsp_ready)
        fail("walk_rsp_ready low outside reset");
    end
  endfunction

  function automatic void sample_receive();
    for (int port = 0; port < PORTS; port++) begin
      taken[port] = 1'b0;
      if (desc_valid[port] && desc_ready[port]) begin
        Packet p;
        p = packets[port_queue[port].pop_front()];
        taken[port] = 1'b1;
        p.accepted = 1'b1;
        p.accept_cycle = cycle;
        p.life = life;
        packets_accepted++;
        if (!rst_n) begin
          p.dropped = 1'b1;
          fail($sformatf("desc%0d accepted packet %0d while rst_n is low", port, p.id));
        end else begin
          slice_accepted[p.slice]++;
          outstanding.push_back(p.id);
          p.hit = p.outcome == PLACE && is_warm(p.slice, p.key, p.vpn) &&
                  (p.segments == 1 || is_warm(p.slice, p.key, p.vpn + 36'd1));
          p.warm = p.hit;
          if (p.hit) begin
            order_queue[port][p.slice].push_back(p.id);
            p.ordered = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic void drive_receive();
    for (int port = 0; port < PORTS; port++)
      if (!desc_valid[port] || taken[port]) begin
        if (port_queue[port].size() != 0 && $urandom_range(99) < desc_rate) begin
          desc_valid[port] = 1'b1;
          desc_data[port] = packets[port_queue[port][0]].desc;
        end else begin
          desc_valid[port] = 1'b0;
          desc_data[port] = {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
  endfunction

  function automatic void drive_hosts();
    for (int port = 0; port < HOSTS; port++)
      host_ready[port] = !host_hold[port] && $urandom_range(99) < host_rate;
  endfunction

  function automatic void sample_hosts();
    for (int port = 0; port < HOSTS; port++)
      if (host_valid[port] && rst_n) begin
        bit [31:0] payload;
        payload = host_cmd[port][96:65];
        if (payload[31:13] < packets.size() && packets[payload[31:13]].valid_cycle < 0)
          packets[payload[31:13]].valid_cycle = cycle;
        if (host_ready[port])
          host_write(port, host_cmd[port]);
      end
  endfunction

  // Page check, returns the generation
  function automatic int check_page(input Packet p, input bit [39:0] ppn, input bit [35:0] vpn);
    int gen;
    gen = ppn[39:24];
    checks++;
    if (ppn[23:0] != page_hash(p.key, vpn))
      fail($sformatf("packet %0d: physical page 0x%0h does not belong to key 0x%0h page 0x%0h",
                     p.id, ppn, p.key, vpn));
    else if (gen == 0 || gen > current_gen(p.key))
      fail($sformatf("packet %0d: generation %0d was never returned by the walker", p.id, gen));
    else if (gen <= floor_of(p.key))
      fail($sformatf("packet %0d: written with generation %0d after the revocation of generation %0d completed",
                     p.id, gen, floor_of(p.key)));
    if (page_kind(vpn) != WRITABLE)
      fail($sformatf("packet %0d: written to page 0x%0h, which has no write permission", p.id, vpn));
    if (p.key == watch_key && gen <= watch_gen && cycle > watch_from)
      watch_writes++;
    return gen;
  endfunction

  function automatic void host_write(input int port, input bit [96:0] command);
    bit [31:0] payload;
    Packet p;
    int segment;
    int gen;
    wr_cmd_t slice_command;
    host_cmd_t expected [2];
    payload = command[96:65];
    host_write_count++;
    host_port_writes[port]++;
    checks++;
    if (payload[31:13] >= packets.size() || !packets[payload[31:13]].accepted) begin
      fail($sformatf("host%0d write with unknown payload address 0x%0h", port, payload));
      return;
    end
    p = packets[payload[31:13]];
    if (p.life != life) begin
      fail($sformatf("host%0d write of packet %0d, which was dropped by a reset", port, p.id));
      return;
    end
    if (p.outcome == FAIL)
      fail($sformatf("host%0d write of packet %0d, which must fail", port, p.id));
    if (port != host_port_of(p.slice))
      fail($sformatf("packet %0d of slice %0d written on host port %0d", p.id, p.slice, port));

    // Segment order and full command
    segment = payload[12:0] != 0;
    if (segment != p.writes) begin
      fail($sformatf("packet %0d: segment %0d written after %0d writes of %0d", p.id, segment, p.writes, p.segments));
      return;
    end
    if (segment == 0) begin
      gen = check_page(p, command[51:12], p.vpn);
      p.write_gen = gen;
      slice_command = wr_cmd_make(p.desc, page_ppn(p.key, p.vpn, gen), page_ppn(p.key, p.vpn + 36'd1, gen));
    end else begin
      gen = check_page(p, command[51:12], p.vpn + 36'd1);
      slice_command = wr_cmd_make(p.desc, page_ppn(p.key, p.vpn, gen), page_ppn(p.key, p.vpn + 36'd1, gen));
    end
    expect_equal($sformatf("segments of packet %0d", p.id), dpe_model_pkg::host_writes(slice_command, expected),
                 p.segments);
    checks++;
    if (command != expected[segment])
      fail($sformatf("packet %0d segment %0d: host command 0x%0h, expected 0x%0h", p.id, segment, command,
                     expected[segment]));

    if (p.hit)
      check_order(p);
    p.writes++;
    if (p.writes == p.segments) begin
      int index;
      index = p.slice * ENTRIES + p.entry;
      slice_placed[p.slice]++;
      if (handle_serial[index] == p.serial)
        handle_written[index] += p.length;
    end
  endfunction

  // Order of hits per port and slice. A packet that is overtaken is judged at its own write, because
  // a miss shows only when its walk request leaves, which can be after the later packet's write.
  function automatic void check_order(input Packet p);
    checks++;
    if (p.overtaken_by >= 0 && p.writes == 0)
      fail($sformatf("packet %0d of slice %0d written before packet %0d from the same port", p.overtaken_by,
                     p.slice, p.id));
    if (!p.ordered)
      return;
    while (order_queue[p.port][p.slice].size() != 0) begin
      Packet head;
      head = packets[order_queue[p.port][p.slice][0]];
      if (head.id == p.id)
        break;
      if (head.writes != head.segments && head.hit && head.outcome == PLACE && head.overtaken_by < 0)
        head.overtaken_by = p.id;
      head.ordered = 1'b0;
      void'(order_queue[p.port][p.slice].pop_front());
    end
    if (p.writes + 1 == p.segments && order_queue[p.port][p.slice].size() != 0) begin
      p.ordered = 1'b0;
      void'(order_queue[p.port][p.slice].pop_front());
    end
  endfunction

  function automatic void forget_hits(input int slice, input bit [31:0] key, input bit [35:0] vpn,
                                      input bit any_page);
    foreach (outstanding[i]) begin
      Packet p;
      p = packets[outstanding[i]];
      if (p.slice == slice && p.key == key && (any_page || p.vpn == vpn || p.vpn + 36'd1 == vpn))
        p.hit = 1'b0;
    end
  endfunction

  function automatic void forget_key(input bit [31:0] key);
    bit [70:0] stale [$];
    foreach (warm_time[index])
      if (index[67:36] == key)
        stale.push_back(index);
    foreach (stale[i])
      warm_time.delete(stale[i]);
    for (int slice = 0; slice < SLICES; slice++)
      forget_hits(slice, key, 36'd0, 1'b1);
  endfunction

  function automatic void forget_slice(input int slice);
    bit [70:0] stale [$];
    foreach (warm_time[index])
      if (index[70:68] == slice)
        stale.push_back(index);
    foreach (stale[i])
      warm_time.delete(stale[i]);
    foreach (outstanding[i])
      if (packets[outstanding[i]].slice == slice)
        packets[outstanding[i]].hit = 1'b0;
  endfunction

  function automatic bit page_sent(input int slice, input bit [31:0] key, input bit [35:0] vpn);
    foreach (outstanding[i]) begin
      Packet p;
      p = packets[outstanding[i]];
      if (p.slice == slice && p.key == key && (p.vpn == vpn || (p.segments == 2 && p.vpn + 36'd1 == vpn)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // WALKER
  function automatic void sample_walker();
    answer_taken = 1'b0;
    if (walk_rsp_valid && walk_rsp_ready && rst_n) begin
      foreach (walks[i])
        if (walks[i].presented) begin
          Walk done_walk;
          done_walk = walks[i];
          // Count the page as cached only 48 cycles after the answer, when the fill has surely been written.
          if (walk_rsp_ok && walk_rsp_write && rev_serial[done_walk.key] == done_walk.rev_serial &&
              walk_rsp_gen > floor_of(done_walk.key))
            warm_time[{done_walk.tag[7:5], done_walk.key, done_walk.vpn}] = cycle + 48;
          walks.delete(i);
          break;
        end
      answer_taken = 1'b1;
    end
    if (walk_req_valid && walk_req_ready && rst_n) begin
      Walk request;
      int slice;
      slice = walk_req_tag[7:5];
      request = new;
      request.tag = walk_req_tag;
      request.key = walk_req_key;
      request.vpn = walk_req_vpn;
      request.due = cycle + $urandom_range(walk_delay_max, walk_delay_min);
      if (!rev_serial.exists(request.key))
        rev_serial[request.key] = 0;
      request.rev_serial = rev_serial[request.key];
      checks++;
      foreach (walks[i]) begin
        if (walks[i].tag == request.tag)
          fail($sformatf("walk tag 0x%0h reused while its walk is in flight", request.tag));
        else if (walks[i].tag[7:5] == slice && walks[i].key == request.key && walks[i].vpn == request.vpn &&
                 walks[i].rev_serial == request.rev_serial)
          fail($sformatf("slice %0d walks key 0x%0h page 0x%0h twice at once", slice, request.key, request.vpn));
      end
      if (!page_sent(slice, request.key, request.vpn))
        fail($sformatf("slice %0d walks key 0x%0h page 0x%0h, which no packet of it touches", slice,
                       request.key, request.vpn));
      walks.push_back(request);
      walks_total++;
      slice_walks[slice]++;
      model.count(slice, CNT_WALKS);
      warm_time.delete({request.tag[7:5], request.key, request.vpn});
      forget_hits(slice, request.key, request.vpn, 1'b0);
    end
  endfunction

  // Answer due walks in random order
  function automatic void drive_walker();
    int choice;
    int due_count;
    walk_req_ready = rst_n && $urandom_range(99) < walk_ready_rate;
    if (!rst_n) begin
      walk_rsp_valid = 1'b0;
      return;
    end
    if (walk_rsp_valid && !answer_taken)
      return;
    walk_rsp_valid = 1'b0;
    choice = -1;
    due_count = 0;
    foreach (walks[i])
      if (!walks[i].presented && walks[i].due <= cycle && !walk_hold.exists({walks[i].key, walks[i].vpn})) begin
        due_count++;
        if (choice < 0 || $urandom_range(due_count - 1) == 0)
          choice = i;
      end
    if (choice >= 0) begin
      xlate_t answer;
      answer = page_answer(walks[choice].key, walks[choice].vpn);
      walks[choice].presented = 1'b1;
      walk_rsp_valid = 1'b1;
      walk_rsp_tag = walks[choice].tag;
      walk_rsp_ok = answer.ok;
      walk_rsp_ppn = answer.ok ? answer.ppn : {$urandom, $urandom};
      walk_rsp_write = answer.write;
      walk_rsp_gen = answer.gen;
    end
  endfunction

  // WALKER ARBITER WATCH
  // The bench cannot see the slices' request lines, so the watch runs only over a walk burst, which
  // parks misses in every slice before the walker opens. A slice with walks owed then requests at every pick.
  localparam int PASSED_OVER_MAX = 10;  // 7 other slices once each, after the pick and 2 buffer entries held

  bit arbiter_watch;
  int walks_owed [SLICES];
  int passed_over [SLICES];             // grants to other slices since the release or the slice's own grant

  function automatic void watch_arbiter();
    int granted;
    if (!arbiter_watch || !rst_n) begin
      for (int slice = 0; slice < SLICES; slice++)
        passed_over[slice] = 0;
      return;
    end
    if (!(walk_req_valid && walk_req_ready))
      return;
    granted = walk_req_tag[7:5];
    checks++;
    for (int slice = 0; slice < SLICES; slice++)
      if (slice != granted && walks_owed[slice] > 0) begin
        passed_over[slice]++;
        if (passed_over[slice] == PASSED_OVER_MAX + 1)
          fail($sformatf("walker arbiter passed over slice %0d for %0d grants while its walks waited",
                         slice, passed_over[slice]));
      end
    passed_over[granted] = 0;
    if (walks_owed[granted] > 0)
      walks_owed[granted]--;
  endfunction

  // State lost with rst_n
  always @(negedge rst_n)
    if (armed) begin
      life++;
      foreach (outstanding[i])
        packets[outstanding[i]].dropped = 1'b1;
      outstanding.delete();
      for (int port = 0; port < PORTS; port++) begin
        foreach (port_queue[port][i])
          packets[port_queue[port][i]].outcome = FAIL;
        for (int slice = 0; slice < SLICES; slice++)
          order_queue[port][slice].delete();
      end
      walks.delete();
      warm_time.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        model.reset_slice(slice);
        slice_accepted[slice] = 0;
        slice_placed[slice] = 0;
        slice_walks[slice] = 0;
      end
      model.reset_registers();
      rev_keys.delete();
      rev_gens.delete();
      rev_times.delete();
      // rst_n clears the kept revocations, so an old generation may be written again after it.
      revoked_floor.delete();
    end

  // Prune finished packets
  function automatic void prune_outstanding();
    int keep [$];
    foreach (outstanding[i])
      if (packets[outstanding[i]].writes != packets[outstanding[i]].segments)
        keep.push_back(outstanding[i]);
    outstanding = keep;
  endfunction

  // Resume after the engine has sampled the edge and before it drives.
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #(skew_ns / 2.0);
  endtask

  // REGISTER PORT
  bit csr_lock;
  bit csr_abort;
  int csr_timeout;
  int csr_reset_edges;
  int clk_reset_edges;
  bit ack_before;
  bit req_before;
  bit [31:0] rdata_before;
  longint csr_ack_cycle;
  longint rev_op_ack_cycle;

  always @(posedge csr_clk) begin
    if (!csr_rst_n)
      csr_reset_edges++;
    else
      csr_reset_edges = 0;
    if (!rst_n)
      clk_reset_edges++;
    else
      clk_reset_edges = 0;
    if (armed) begin
      if (csr_ack && !ack_before && !req_before)
        fail("csr_ack rose without a request");
      if (csr_ack && !ack_before && clk_reset_edges >= 2)
        fail("csr_ack rose while rst_n is asserted");
      if (!csr_ack && ack_before && req_before && csr_rst_n)
        fail("csr_ack fell while csr_req is high");
      if (csr_ack && ack_before && csr_rdata != rdata_before && !csr_we)
        fail("csr_rdata changed while csr_ack is high");
      if (csr_reset_edges >= 2 && csr_ack)
        fail("csr_ack high while csr_rst_n is asserted");
    end
    ack_before = csr_ack;
    req_before = csr_req;
    rdata_before = csr_rdata;
  end

  // Run the handshake in one process and let callers post requests, because Verilator inlines
  // every task call and the bench would take minutes to compile.
  bit csr_pending;
  bit csr_request_write;
  bit [5:0] csr_request_address;
  bit [31:0] csr_request_data;
  int csr_request_timeout;
  bit [31:0] csr_result;

  initial begin
    csr_pending = 1'b0;
    forever begin
      int waited;
      int limit;
      wait (csr_pending);
      csr_result = 32'd0;
      limit = csr_request_timeout != 0 ? csr_request_timeout : csr_timeout;
      @(posedge csr_clk);
      #(0.3);
      csr_we = csr_request_write;
      csr_addr = csr_request_address;
      csr_wdata = csr_request_write ? csr_request_data : $urandom;
      csr_req = 1'b1;
      csr_accesses++;
      waited = 0;
      do begin
        @(posedge csr_clk);
        waited++;
      end while (!csr_ack && !csr_abort && waited < limit);
      if (csr_abort) begin
        #(0.3);
        csr_req = 1'b0;
      end else begin
        if (!csr_ack) begin
          fail($sformatf("register %s of 0x%02h not acknowledged", csr_request_write ? "write" : "read",
                         csr_request_address));
          finish_run();
        end
        csr_result = csr_rdata;
        csr_ack_cycle = cycle;
        csr_acked(csr_request_write, csr_request_address, csr_request_data);
        #(0.3);
        csr_req = 1'b0;
        csr_we = $urandom;
        csr_addr = $urandom;
        waited = 0;
        do begin
          @(posedge csr_clk);
          waited++;
        end while (csr_ack && waited < csr_timeout);
        if (csr_ack) begin
          fail("csr_ack did not fall after csr_req");
          finish_run();
        end
      end
      csr_pending = 1'b0;
    end
  end

  task automatic csr_access(input bit write, input bit [5:0] address, input bit [31:0] data_in,
                            output bit [31:0] data_out, input int timeout = 0);
    while (csr_lock)
      @(posedge csr_clk);
    csr_lock = 1'b1;
    csr_request_write = write;
    csr_request_address = address;
    csr_request_data = data_in;
    csr_request_timeout = timeout;
    csr_pending = 1'b1;
    wait (!csr_pending);
    data_out = csr_result;
    csr_lock = 1'b0;
  endtask

  task automatic csr_write(input bit [5:0] address, input bit [31:0] data, input int timeout = 0);
    bit [31:0] unused;
    csr_access(1'b1, address, data, unused, timeout);
  endtask

  task automatic csr_read(input bit [5:0] address, output bit [31:0] data, input int timeout = 0);
    csr_access(1'b0, address, 32'd0, data, timeout);
  endtask

  // Read against the model
  task automatic csr_expect(input bit [5:0] address);
    bit [31:0] data;
    bit [31:0] care;
    bit [31:0] wanted;
    csr_read(address, data);
    wanted = model.csr_read(address, care);
    expect_equal($sformatf("register 0x%02h", address), data & care, wanted & care);
  endtask

  int watch_index;
  bit [31:0] written_at_ack;

  // Mirror writes into the model
  function automatic void csr_acked(input bit write, input bit [5:0] address, input bit [31:0] data);
    csr_action_e action;
    bit [31:0] count_before;
    int index;
    if (!write)
      return;
    if (address == REG_HANDLE_OP)
      written_at_ack = handle_written[watch_index];
    count_before = model.reg_count;
    action = model.csr_write(address, data, in_bist[model.reg_handle[2:0]]);
    if (address == REG_COUNT_SEL && in_bist[data[2:0]])
      model.reg_count = count_before;
    index = model.reg_handle[2:0] * ENTRIES + model.reg_handle[9:3];
    if (action == CSR_OPEN) begin
      serial_count++;
      handle_serial[index] = serial_count;
      handle_written[index] = 0;
    end
    if (action == CSR_REVOKE) begin
      rev_op_ack_cycle = cycle;
      model.revoke_all(model.reg_rev_key, model.reg_rev_gen);
      // The acknowledgement also says that every earlier revocation has completed.
      complete_revocations(rev_keys.size() - 1);
      if (rev_times.size() != 0)
        rev_times[rev_times.size() - 1] = cycle;
    end
  endfunction

  function automatic void complete_revocations(input int count);
    for (int i = 0; i < count; i++) begin
      bit [31:0] key;
      key = rev_keys.pop_front();
      if (rev_gens[0] > floor_of(key))
        revoked_floor[key] = rev_gens[0];
      void'(rev_gens.pop_front());
      void'(rev_times.pop_front());
    end
  endfunction

  task automatic revoke(input bit [31:0] key, input int gen);
    csr_write(REG_REV_KEY, key);
    csr_write(REG_REV_GEN, gen);
    if (!rev_serial.exists(key))
      rev_serial[key] = 0;
    rev_serial[key]++;
    forget_key(key);
    rev_keys.push_back(key);
    rev_gens.push_back(gen);
    rev_times.push_back(-1);
    csr_write(REG_REV_OP, 32'd1);
  endtask

  // Poll until revocations complete
  task automatic wait_revocation(input int polls = 200);
    bit [31:0] status;
    int count;
    int pending;
    count = 0;
    do begin
      pending = rev_keys.size();
      csr_read(REG_STATUS, status);
      count++;
    end while (status[0] && count < polls);
    checks++;
    if (status[0])
      fail("revocation did not complete");
    else
      complete_revocations(pending);
  endtask

  // HANDLE OPERATIONS
  task automatic open_handle(input int slice, input int entry, input int epoch, input bit [31:0] length);
    csr_write(REG_HANDLE, handle_make(slice, entry, epoch));
    csr_write(REG_LENGTH, length);
    csr_write(REG_HANDLE_OP, HANDLE_OP_OPEN);
  endtask

  task automatic close_handle(input int slice, input int entry);
    csr_write(REG_HANDLE, handle_make(slice, entry, model.handles[slice][entry].epoch));
    csr_write(REG_HANDLE_OP, HANDLE_OP_CLOSE);
  endtask

  task automatic read_handle(input int slice, input int entry, input int timeout = 0);
    watch_index = slice * ENTRIES + entry;
    csr_write(REG_HANDLE, handle_make(slice, entry, model.handles[slice][entry].epoch));
    csr_write(REG_HANDLE_OP, HANDLE_OP_READ, timeout);
  endtask

  // Handle read check
  task automatic check_handle(input int slice, input int entry);
    bit [31:0] placed;
    read_handle(slice, entry);
    csr_expect(REG_HANDLE_STATE);
    csr_expect(REG_LENGTH);
    csr_read(REG_PLACED, placed);
    if (model.handles[slice][entry].known)
      expect_equal($sformatf("slice %0d entry %0d bytes placed", slice, entry), placed,
                   handle_written[slice * ENTRIES + entry]);
  endtask

  task automatic open_all(input int entry, input int epoch);
    for (int slice = 0; slice < SLICES; slice++)
      open_handle(slice, entry, epoch, OPEN_LENGTH);
  endtask

  // COUNTERS
  task automatic read_counter(input int slice, input int counter, output bit [31:0] value);
    csr_write(REG_COUNT_SEL, (counter << 4) | slice);
    csr_read(REG_COUNT, value);
  endtask

  // Parked is exact only when the caller knows it.
  task automatic check_counters(input int slice, input int parked = -1);
    bit [31:0] value;
    read_counter(slice, CNT_PLACED, value);
    expect_equal($sformatf("slice %0d packets placed", slice), value, slice_placed[slice]);
    read_counter(slice, CNT_FAILED, value);
    expect_equal($sformatf("slice %0d packets failed", slice), value, slice_accepted[slice] - slice_placed[slice]);
    read_counter(slice, CNT_WALKS, value);
    expect_equal($sformatf("slice %0d walks requested", slice), value, slice_walks[slice]);
    read_counter(slice, CNT_PARKED, value);
    if (parked >= 0) begin
      expect_equal($sformatf("slice %0d packets parked", slice), value, parked);
    end else begin
      checks++;
      if (value > 2 * slice_accepted[slice] || (slice_walks[slice] != 0 && value == 0))
        fail($sformatf("slice %0d packets parked is %0d after %0d walks of %0d packets",
                       slice, value, slice_walks[slice], slice_accepted[slice]));
    end
  endtask

  task automatic check_all_counters();
    for (int slice = 0; slice < SLICES; slice++)
      check_counters(slice);
  endtask

  // Wait for quiet ports and walker
  task automatic drain(input int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      bit busy;
      tick();
      waited++;
      busy = walks.size() != 0 || host_valid[0] || host_valid[1];
      for (int port = 0; port < PORTS; port++)
        if (port_queue[port].size() != 0)
          busy = 1'b1;
      foreach (outstanding[i])
        if (packets[outstanding[i]].outcome == PLACE &&
            packets[outstanding[i]].writes != packets[outstanding[i]].segments)
          busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
    end
    checks++;
    if (quiet < 40)
      fail("traffic did not drain");
  endtask

  // Final packet outcomes
  task automatic check_packets();
    int missing;
    missing = 0;
    foreach (packets[i]) begin
      Packet p;
      p = packets[i];
      if (p.accepted && !p.dropped && p.outcome == PLACE && p.writes != p.segments) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("packet %0d to slice %0d from port %0d was not written", p.id, p.slice, p.port));
      end
      if (!p.accepted) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("packet %0d was never accepted at port %0d", p.id, p.port));
      end
    end
    checks++;
    if (missing > 5)
      fail($sformatf("%0d packets missing in all", missing));
  endtask

  task automatic expect_idle();
    bit [31:0] status;
    csr_read(REG_STATUS, status);
    expect_equal("STATUS when idle", status, 0);
  endtask

  // TAP
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle_step(input bit mode);
    bit out;
    tap_step(mode, 1'b0, out);
    checks++;
    if (out)
      fail("tdo high outside Shift-IR and Shift-DR");
  endtask

  // TAP shift process
  bit tap_pending;
  bit tap_request_ir;
  bit tap_request_reset;
  bit tap_request_raw;
  bit [127:0] tap_request_mode;
  bit [127:0] tap_request_data;
  int tap_request_length;
  bit [127:0] tap_result;

  initial begin
    tap_pending = 1'b0;
    forever begin
      bit out;
      wait (tap_pending);
      tap_result = 128'd0;
      if (tap_request_raw) begin
        for (int i = 0; i < tap_request_length; i++) begin
          tap_step(tap_request_mode[i], tap_request_data[i], out);
          tap_result[i] = out;
        end
      end else if (tap_request_reset) begin
        repeat (5)
          tap_idle_step(1'b1);
        tap_idle_step(1'b0);
      end else begin
        // Start with an idle clock, so that a shift also works from Test-Logic-Reset.
        tap_idle_step(1'b0);
        tap_idle_step(1'b1);
        if (tap_request_ir)
          tap_idle_step(1'b1);
        tap_idle_step(1'b0);
        tap_idle_step(1'b0);
        for (int i = 0; i < tap_request_length; i++) begin
          tap_step(i == tap_request_length - 1, tap_request_data[i], out);
          tap_result[i] = out;
        end
        tap_idle_step(1'b1);
        tap_idle_step(1'b0);
      end
      tap_pending = 1'b0;
    end
  end

  task automatic tap_shift(input bit ir, input bit reset, input bit [127:0] data_in, input int length,
                           output bit [127:0] data_out);
    tap_request_raw = 1'b0;
    tap_request_ir = ir;
    tap_request_reset = reset;
    tap_request_data = data_in;
    tap_request_length = length;
    tap_pending = 1'b1;
    wait (!tap_pending);
    data_out = tap_result;
  endtask

  // Raw TMS and TDI sequence
  task automatic tap_raw(input bit [127:0] mode, input bit [127:0] data_in, input int length,
                         output bit [127:0] data_out);
    tap_request_raw = 1'b1;
    tap_request_mode = mode;
    tap_request_data = data_in;
    tap_request_length = length;
    tap_pending = 1'b1;
    wait (!tap_pending);
    data_out = tap_result;
  endtask

  // Five TMS=1 clocks, then Run-Test/Idle
  task automatic tap_reset();
    bit [127:0] unused;
    tap_shift(1'b0, 1'b1, 128'd0, 0, unused);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit [127:0] out;
    tap_shift(1'b1, 1'b0, {124'd0, code}, 4, out);
    expect_equal("captured instruction", out[3:0], 4'b0001);
  endtask

  task automatic tap_dr(input bit [127:0] data_in, input int length, output bit [127:0] data_out);
    tap_shift(1'b0, 1'b0, data_in, length, data_out);
  endtask

  task automatic expect_idcode(input string when);
    bit [127:0] out;
    tap_dr(128'd0, 32, out);
    expect_equal($sformatf("IDCODE %s", when), out[31:0], IDCODE_VALUE);
  endtask

  // BIST chain
  bit [7:0] start_bits;

  function automatic int bist_length(input bit [7:0] select);
    int length;
    length = 0;
    for (int slice = 0; slice < SLICES; slice++)
      length += select[slice] ? 7 : 1;
    return length;
  endfunction

  // One BIST scan
  task automatic bist_shift(input bit [7:0] select, input bit start, output bit [7:0] done,
                            output bit [39:0] fail_bits);
    bit [127:0] data_in;
    bit [127:0] data_out;
    bit [7:0] marker;
    int length;
    int position;
    length = bist_length(select);
    marker = $urandom;
    data_in = 128'd0;
    data_in[7:0] = marker;
    position = 8;
    for (int slice = 0; slice < SLICES; slice++)
      if (select[slice]) begin
        data_in[position + 6] = start;
        position += 7;
      end else begin
        position += 1;
      end

    // Chain length check
    tap_dr(data_in, length + 8, data_out);
    expect_equal($sformatf("BIST chain length marker for select 0x%02h", select), data_out[length +: 8], marker);

    done = 8'd0;
    fail_bits = 40'd0;
    position = 0;
    for (int slice = 0; slice < SLICES; slice++)
      if (select[slice]) begin
        fail_bits[slice * 5 +: 5] = data_out[position +: 5];
        done[slice] = data_out[position + 5];
        expect_equal($sformatf("slice %0d start bit captured", slice), data_out[position + 6], start_bits[slice]);
        if (!done[slice])
          expect_equal($sformatf("slice %0d fail bits while not done", slice), data_out[position +: 5], 0);
        position += 7;
      end else begin
        expect_equal($sformatf("slice %0d bypass bit", slice), data_out[position], 0);
        position += 1;
      end

    // Model the start of a run
    for (int slice = 0; slice < SLICES; slice++)
      if (select[slice]) begin
        if (start && !start_bits[slice]) begin
          for (int entry = 0; entry < ENTRIES; entry++) begin
            model.handles[slice][entry] = '{open: 1'b0, known: 1'b1, epoch: 6'd0, length: 32'd0, placed: 32'd0};
            handle_written[slice * ENTRIES + entry] = 0;
            handle_serial[slice * ENTRIES + entry] = 0;
          end
          forget_slice(slice);
        end
        start_bits[slice] = start;
        in_bist[slice] = start;
      end
  endtask

  task automatic select_slices(input bit [7:0] select);
    bit [127:0] out;
    tap_instruction(IR_SEGSEL);
    tap_dr({120'd0, select}, 8, out);
  endtask

  // Full BIST run
  task automatic run_bist(input bit [7:0] select);
    bit [7:0] done;
    bit [39:0] fail_bits;
    int polls;
    select_slices(select);
    tap_instruction(IR_BIST);
    bist_shift(select, 1'b1, done, fail_bits);
    expect_equal($sformatf("BIST done before the start, select 0x%02h", select), done, 0);
    polls = 0;
    do begin
      bist_shift(select, 1'b1, done, fail_bits);
      polls++;
    end while ((done & select) != select && polls < 40);
    expect_equal($sformatf("BIST done for select 0x%02h", select), done & select, select);
    expect_equal($sformatf("BIST fail bits for select 0x%02h", select), fail_bits, 0);
    bist_shift(select, 1'b0, done, fail_bits);
  endtask

  // START-UP
  task automatic start_up();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 6'd0;
    csr_wdata = 32'd0;
    tms = 1'b1;
    tdi = 1'b0;
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      desc_valid[port] = 1'b0;
      desc_data[port] = 160'd0;
    end
    for (int port = 0; port < HOSTS; port++)
      host_ready[port] = 1'b0;
    repeat (8)
      @(posedge clk);
    armed = 1'b1;
    #(100.0);
    trst_n = 1'b1;
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    tick(2);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    bit all_ready;
    waited = 0;
    do begin
      tick();
      waited++;
      all_ready = 1'b1;
      for (int port = 0; port < PORTS; port++)
        if (!desc_ready[port])
          all_ready = 1'b0;
    end while (!all_ready && waited < 500);
    checks++;
    if (!all_ready) begin
      fail("receive ports not ready after reset");
      finish_run();
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    finishing = 1'b0;
    cycle = 0;
    armed = 1'b0;
    life = 0;
    reset_edges = 0;
    ready_cycles = 0;
    desc_rate = 100;
    host_rate = 100;
    walk_delay_min = 2;
    walk_delay_max = 12;
    walk_ready_rate = 100;
    answer_taken = 1'b0;
    csr_lock = 1'b0;
    csr_abort = 1'b0;
    csr_timeout = 400;
    csr_ack_cycle = 0;
    rev_op_ack_cycle = 0;
    csr_reset_edges = 0;
    clk_reset_edges = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    serial_count = 0;
    watch_key = 32'd0;
    watch_gen = 0;
    watch_from = 0;
    watch_writes = 0;
    watch_index = 0;
    written_at_ack = 0;
    start_bits = 8'd0;
    packets_accepted = 0;
    host_write_count = 0;
    walks_total = 0;
    csr_accesses = 0;
    for (int port = 0; port < PORTS; port++)
      taken[port] = 1'b0;
    for (int port = 0; port < HOSTS; port++) begin
      host_hold[port] = 1'b0;
      host_port_writes[port] = 0;
    end
    arbiter_watch = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_accepted[slice] = 0;
      slice_placed[slice] = 0;
      slice_walks[slice] = 0;
      in_bist[slice] = 1'b0;
      walks_owed[slice] = 0;
      passed_over[slice] = 0;
    end
    for (int index = 0; index < SLICES * ENTRIES; index++) begin
      handle_written[index] = 0;
      handle_serial[index] = 0;
    end
  end

  // TEST HELPERS
  localparam bit [35:0] WARM_VPN = 36'h0_0004_0000;

  bit [35:0] next_vpn;
  bit feeding;

  function automatic bit [35:0] fresh_page();
    next_vpn += 36'd4;
    return next_vpn;
  endfunction

  function automatic bit [31:0] slice_key(input int slice);
    return 32'h6B00_0100 + slice;
  endfunction

  function automatic int epoch_of(input int slice, input int entry);
    return model.handles[slice][entry].epoch;
  endfunction

  // Warm the translations
  function automatic void warm_pages(input int slice, input int entry, input bit [31:0] key,
                                     input bit [35:0] vpn, input int pages);
    for (int page = 0; page < pages; page++)
      send_one((slice + page) % PORTS, slice, entry, epoch_of(slice, entry), key, vpn + page, 12'd0, 64);
  endfunction

  task automatic warm_all(input int pages);
    for (int slice = 0; slice < SLICES; slice++)
      warm_pages(slice, 1, slice_key(slice), WARM_VPN, pages);
    drain();
    tick(60);
  endtask

  task automatic wait_done(input Packet p, input int limit);
    int waited;
    waited = 0;
    while (p.writes != p.segments && waited < limit) begin
      tick();
      waited++;
    end
    checks++;
    if (p.writes != p.segments)
      fail($sformatf("packet %0d to slice %0d not written within %0d cycles", p.id, p.slice, limit));
  endtask

  task automatic wait_walk(input int slice, input int previous, input int limit = 400);
    int waited;
    waited = 0;
    while (slice_walks[slice] == previous && waited < limit) begin
      tick();
      waited++;
    end
    checks++;
    if (slice_walks[slice] == previous)
      fail($sformatf("slice %0d sent no walk", slice));
  endtask

  task automatic wait_walker_idle();
    int waited;
    waited = 0;
    while (walks.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    checks++;
    if (walks.size() != 0)
      fail("walk answers not taken");
  endtask

  // Poll slice busy bits
  task automatic wait_not_busy(input bit [7:0] mask, input int polls = 400);
    bit [31:0] status;
    int count;
    count = 0;
    do begin
      csr_read(REG_STATUS, status);
      count++;
    end while ((status[15:8] & mask) != 0 && count < polls);
    checks++;
    if ((status[15:8] & mask) != 0)
      fail($sformatf("slices 0x%02h still busy", status[15:8] & mask));
  endtask

  function automatic void random_hits(input int port, input int count, input bit [7:0] slices);
    for (int n = 0; n < count; n++) begin
      int slice;
      bit [11:0] page_offset;
      do
        slice = $urandom_range(SLICES - 1);
      while (!slices[slice]);
      page_offset = $urandom;
      send_one(port, slice, 1, epoch_of(slice, 1), slice_key(slice), WARM_VPN + $urandom_range(1), page_offset,
               random_length(page_offset));
    end
  endfunction

  // Background hits
  task automatic feed(input bit [7:0] slices);
    feeding = 1'b1;
    fork
      while (feeding) begin
        for (int port = 0; port < PORTS; port++)
          if (port_queue[port].size() < 4)
            random_hits(port, 1, slices);
        tick();
      end
    join_none
  endtask

  // Walk burst
  // Hold the walker until every slice has parked a miss on each of its fresh pages, then open it
  // with the arbiter watch on.
  task automatic walk_burst(input int pages);
    int ready_rate;
    int waited;
    bit queued;
    ready_rate = walk_ready_rate;
    walk_ready_rate = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int page = 0; page < pages; page++)
        send_one((slice + page) % PORTS, slice, 1, epoch_of(slice, 1), slice_key(slice), fresh_page(), 12'd0, 64);
      walks_owed[slice] = pages;
    end

    waited = 0;
    do begin
      tick();
      waited++;
      queued = 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (port_queue[port].size() != 0)
          queued = 1'b1;
    end while (queued && waited < 2000);
    tick(100);

    arbiter_watch = 1'b1;
    walk_ready_rate = ready_rate;
    drain();
    arbiter_watch = 1'b0;
    for (int slice = 0; slice < SLICES; slice++)
      expect_equal($sformatf("slice %0d burst walks not granted", slice), walks_owed[slice], 0);
  endtask

  // WORKLOAD TEST
  task automatic test_workload();
    int worst;
    int walks_before;
    int writes_before;
    int writes_start;
    longint window_start;
    open_all(1, 1);
    warm_all(2);

    // Isolated hits
    worst = 0;
    walks_before = walks_total;
    for (int port = 0; port < PORTS; port++)
      for (int slice = 0; slice < SLICES; slice++) begin
        Packet p;
        bit [11:0] page_offset;
        page_offset = $urandom;
        p = send(port, slice, 1, 1, slice_key(slice), WARM_VPN + $urandom_range(1), page_offset,
                 random_length(page_offset));
        wait_done(p, 200);
        if (p.valid_cycle - p.accept_cycle > worst)
          worst = p.valid_cycle - p.accept_cycle;
        tick(4);
      end
    expect_equal("walks during the isolated hits", walks_total, walks_before);
    $display("FIGURE hit_latency_cycles %0d", worst);
    checks++;
    if (worst > HIT_LATENCY_MAX)
      fail($sformatf("hit latency %0d cycles, more than %0d", worst, HIT_LATENCY_MAX));

    // Sustained hits
    writes_before = host_write_count;
    for (int port = 0; port < PORTS; port++)
      random_hits(port, 1400, 8'hFF);
    while (host_write_count == writes_before)
      tick();
    tick(300);
    window_start = cycle;
    writes_start = host_write_count;
    tick(2000);
    for (int port = 0; port < PORTS; port++)
      if (port_queue[port].size() == 0)
        fail($sformatf("port %0d ran dry inside the throughput window", port));
    $display("FIGURE host_writes_per_1000_cycles %0d",
             (host_write_count - writes_start) * 1000 / (cycle - window_start));
    drain();

    // Misses in every slice at once
    walk_burst(6);

    check_packets();
    check_all_counters();
    for (int slice = 0; slice < SLICES; slice++)
      check_handle(slice, 1);
    expect_idle();
  endtask

  // RST_N ALONE TEST
  longint reset_write_cycle;

  task automatic test_reset_clk();
    bit [31:0] key;
    bit [31:0] status;
    bit [31:0] kept_keys [4];
    bit [35:0] lagging [4];
    int gen;
    int walks_before [SLICES];
    int functional_cycles;
    int bypass_cycles;
    longint release_cycle;
    open_all(1, 1);
    warm_all(3);

    // Four revocations kept in every slice
    kept_keys = '{32'h0DEA_D010, 32'h0DEA_D011, 32'h0DEA_D012, 32'h0DEA_D013};
    foreach (kept_keys[k]) begin
      register_key(kept_keys[k], 4);
      revoke(kept_keys[k], 3);
    end
    wait_revocation();

    // Mixed traffic, third page untouched
    host_rate = 70;
    walk_delay_max = 40;
    for (int port = 0; port < PORTS; port++)
      for (int n = 0; n < 120; n++) begin
        int slice;
        bit [11:0] page_offset;
        slice = $urandom_range(SLICES - 1);
        page_offset = $urandom;
        send_one(port, slice, 1, 1, slice_key(slice),
                 $urandom_range(3) == 0 ? fresh_page() : WARM_VPN + $urandom_range(1),
                 page_offset, random_length(page_offset));
      end
    tick(100);

    // Revocation held by host0
    host_hold[0] = 1'b1;
    tick(50);
    revoke(32'h0DEA_D002, 1);
    csr_read(REG_STATUS, status);
    expect_equal("STATUS[0] before the reset", status[0], 1);

    // rst_n in mid-traffic
    rst_n = 1'b0;
    tick(4);
    reset_write_cycle = -1;
    fork
      begin
        csr_write(REG_HANDLE_OP, HANDLE_OP_OPEN, 1000);
        reset_write_cycle = csr_ack_cycle;
      end
    join_none
    tick(60);
    rst_n = 1'b1;
    host_hold[0] = 1'b0;
    release_cycle = cycle;
    wait (reset_write_cycle >= 0);
    checks++;
    if (reset_write_cycle < release_cycle)
      fail("handle open requested during rst_n acknowledged before the reset ended");
    wait_ready();
    drain();
    check_packets();
    check_all_counters();

    // State after the reset
    expect_idle();
    csr_expect(REG_HANDLE);
    csr_expect(REG_LENGTH);
    check_handle(0, 1);
    check_handle(0, 0);
    open_handle(3, 9, 7, 5000);
    check_handle(3, 9);

    // Translations invalid
    open_all(1, 2);
    for (int slice = 0; slice < SLICES; slice++) begin
      walks_before[slice] = slice_walks[slice];
      send_one(slice % PORTS, slice, 1, 2, slice_key(slice), WARM_VPN + 2, 12'h100, 200);
    end
    drain();
    for (int slice = 0; slice < SLICES; slice++)
      expect_equal($sformatf("slice %0d walks after the reset", slice), slice_walks[slice], walks_before[slice] + 1);
    tick(60);

    // Kept revocations cleared, so a walker that still answers the revoked generation is installed
    foreach (kept_keys[k]) begin
      lagging[k] = fresh_page();
      answer_gen[{kept_keys[k], lagging[k]}] = 3;
      for (int slice = 0; slice < SLICES; slice++)
        send_one((slice + k) % PORTS, slice, 1, 2, kept_keys[k], lagging[k], 12'h300, 100);
    end
    drain();
    foreach (kept_keys[k])
      answer_gen.delete({kept_keys[k], lagging[k]});

    // A revocation to idle slices
    key = slice_key(5);
    gen = current_gen(key);
    register_key(key, gen + 1);
    revoke(key, gen);
    wait_revocation();
    walks_before[5] = slice_walks[5];
    send_one(1, 5, 1, 2, key, WARM_VPN, 12'h200, 300);
    drain();
    expect_equal("slice 5 walks after the revocation", slice_walks[5], walks_before[5] + 1);

    // A BIST start to idle slices
    run_bist(8'hFF);
    wait_not_busy(8'hFF);

    check_packets();
    check_all_counters();
    expect_idle();

    // test_mode bypasses the reset synchronizers, so the ports come up sooner after rst_n
    reset_pulse(functional_cycles);
    test_mode = 1'b1;
    tick(2);
    reset_pulse(bypass_cycles);
    test_mode = 1'b0;
    checks++;
    if (bypass_cycles >= functional_cycles)
      fail($sformatf("desc0_ready rises %0d cycles after rst_n in test mode and %0d cycles without it",
                     bypass_cycles, functional_cycles));
    wait_ready();
    check_all_counters();
    expect_idle();
  endtask

  // Cycles from the release of rst_n to desc0_ready
  task automatic reset_pulse(output int cycles);
    longint release_cycle;
    rst_n = 1'b0;
    tick(24);
    rst_n = 1'b1;
    release_cycle = cycle;
    while (!desc_ready[0] && cycle - release_cycle < 100)
      tick();
    cycles = cycle - release_cycle;
  endtask

  // CSR_RST_N ALONE TEST
  task automatic test_reset_csr();
    bit [31:0] placed;
    longint request_cycle;
    int first_length;
    int functional_edges;
    int bypass_edges;
    Packet p;
    open_all(1, 1);
    warm_all(2);

    // Host0 held, host1 moving
    host_hold[0] = 1'b1;
    p = send(0, 0, 1, 1, slice_key(0), WARM_VPN, 12'h010, 700);
    first_length = p.length;
    for (int n = 0; n < 5; n++)
      send_one(0, 0, 1, 1, slice_key(0), WARM_VPN + 1, 12'h020, 300 + n);
    feed(8'b1100_1100);
    tick(80);

    // Handle read waits
    csr_write(REG_LENGTH, 32'h5A5A_0001);
    csr_write(REG_HANDLE, handle_make(0, 1, 1));
    request_cycle = cycle;
    fork
      csr_write(REG_HANDLE_OP, HANDLE_OP_READ, 100000);
    join_none
    tick(200);
    checks++;
    if (csr_ack_cycle > request_cycle)
      fail("handle read acknowledged while its packet writes are held");

    // Register port reset alone
    @(negedge csr_clk);
    csr_abort = 1'b1;
    csr_rst_n = 1'b0;
    repeat (6)
      @(negedge csr_clk);
    checks++;
    if (csr_lock)
      fail("register requester still busy in csr reset");
    csr_abort = 1'b0;
    csr_rst_n = 1'b1;
    fork
      begin
        tick(400);
        host_hold[0] = 1'b0;
      end
    join_none

    // Access right after the reset
    csr_timeout = 1000;
    csr_expect(REG_ID);
    csr_timeout = 400;
    wait (!host_hold[0]);
    feeding = 1'b0;
    drain();

    // Read completed without acknowledgement
    void'(model.csr_write(REG_HANDLE_OP, HANDLE_OP_READ));
    csr_expect(REG_LENGTH);
    csr_expect(REG_HANDLE_STATE);
    csr_read(REG_PLACED, placed);
    checks++;
    if (placed < first_length || placed > handle_written[1])
      fail($sformatf("PLACED after the unacknowledged read is %0d, outside %0d to %0d",
                     placed, first_length, handle_written[1]));

    check_packets();
    check_all_counters();
    for (int slice = 0; slice < SLICES; slice++)
      check_handle(slice, 1);
    expect_idle();

    // test_mode bypasses the csr_clk reset synchronizer, so a request waiting at the release is served sooner
    csr_release_edges(functional_edges);
    test_mode = 1'b1;
    csr_release_edges(bypass_edges);
    test_mode = 1'b0;
    checks++;
    if (bypass_edges >= functional_edges)
      fail($sformatf("csr_ack rises %0d csr_clk edges after csr_rst_n in test mode and %0d without it",
                     bypass_edges, functional_edges));
    csr_expect(REG_ID);
  endtask

  // csr_clk edges from the release of csr_rst_n to the acknowledge of a read raised with it
  task automatic csr_release_edges(output int edges);
    int waited;
    while (csr_lock)
      @(posedge csr_clk);
    csr_lock = 1'b1;
    @(negedge csr_clk);
    csr_rst_n = 1'b0;
    repeat (6)
      @(negedge csr_clk);
    csr_we = 1'b0;
    csr_addr = REG_ID;
    csr_req = 1'b1;
    csr_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge csr_clk);
      edges++;
    end while (!csr_ack && edges < 200);
    checks++;
    if (!csr_ack)
      fail("read raised at the release of csr_rst_n not acknowledged");
    else
      expect_equal("ID read at the release of csr_rst_n", csr_rdata, ID_VALUE);
    #(0.3);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack && waited < csr_timeout);
    if (csr_ack)
      fail("csr_ack did not fall after csr_req");
    csr_lock = 1'b0;
  endtask

  // TRST_N ALONE TEST
  task automatic test_reset_tap();
    bit [127:0] out;
    bit [7:0] done;
    bit [39:0] fail_bits;
    int walks_before [SLICES];
    open_all(1, 1);
    warm_all(2);
    feed(8'hF0);

    // trst_n during BIST
    tap_reset();
    select_slices(8'h0F);
    tap_instruction(IR_BIST);
    bist_shift(8'h0F, 1'b1, done, fail_bits);
    #(137.0);
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    start_bits = 8'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      in_bist[slice] = 1'b0;
      if (slice < 4)
        model.bist_slice(slice);
    end

    // Access right after trst_n
    expect_idcode("after trst_n");
    tap_instruction(IR_SEGSEL);
    tap_dr(128'h0F, 8, out);
    expect_equal("segment select after trst_n", out[7:0], 0);

    // Start bits cleared
    tap_instruction(IR_BIST);
    bist_shift(8'h0F, 1'b0, done, fail_bits);
    expect_equal("BIST done after trst_n", done, 0);
    wait_not_busy(8'h0F);

    for (int slice = 0; slice < 4; slice++) begin
      check_handle(slice, 1);
      open_handle(slice, 1, 2, OPEN_LENGTH);
      walks_before[slice] = slice_walks[slice];
      send_one(slice, slice, 1, 2, slice_key(slice), WARM_VPN, 12'h040, 900);
    end
    feeding = 1'b0;
    drain();
    for (int slice = 0; slice < 4; slice++)
      expect_equal($sformatf("slice %0d walks after the stopped run", slice), slice_walks[slice],
                   walks_before[slice] + 1);

    // Full run afterwards
    run_bist(8'h0F);
    wait_not_busy(8'h0F);

    check_packets();
    check_all_counters();
    for (int slice = 4; slice < SLICES; slice++)
      check_handle(slice, 1);
    expect_idle();
  endtask

  // TAP TEST
  task automatic test_tap();
    bit [127:0] out;
    bit [127:0] pattern;
    bit [7:0] done;
    bit [39:0] fail_bits;
    bit [7:0] select;
    bit [3:0] other_codes [6];
    int walks_before [SLICES];
    int polls;

    // IDCODE after both resets
    expect_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_reset();
    expect_idcode("after five TMS=1 clocks");
    tap_instruction(IR_IDCODE);
    expect_idcode("with IDCODE loaded");

    // BYPASS and unused codes
    other_codes = '{IR_BYPASS, 4'b0000, 4'b0111, 4'b1010, 4'b0100, 4'b1110};
    foreach (other_codes[i]) begin
      tap_instruction(other_codes[i]);
      pattern = {$urandom, $urandom, $urandom, $urandom};
      tap_dr(pattern, 24, out);
      expect_equal($sformatf("bypass capture of instruction %4b", other_codes[i]), out[0], 0);
      expect_equal($sformatf("bypass data of instruction %4b", other_codes[i]), out[23:1], pattern[22:0]);
    end

    // IDCODE through Pause-DR
    tap_instruction(IR_IDCODE);
    tap_raw(41'b01100000000000000000000001001000000000001, 128'd0, 41, out);
    expect_equal("IDCODE through Pause-DR", {out[38:17], out[12:3]}, IDCODE_VALUE);
    expect_equal("tdo in Exit1-DR, Pause-DR and Exit2-DR", out[16:13], 0);

    // BYPASS through Pause-IR
    tap_raw(13'b0110010100011, 128'h630, 13, out);
    expect_equal("instruction captured through Pause-IR", {out[10:9], out[5:4]}, 4'b0001);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_dr(pattern, 16, out);
    expect_equal("bypass after an instruction loaded through Pause-IR", out[15:1], pattern[14:0]);

    // Capture-IR straight to Update-IR loads the captured 0001 (IDCODE).
    tap_raw(6'b011011, 128'd0, 6, out);
    expect_idcode("after an empty instruction scan");

    // Segment select
    tap_instruction(IR_SEGSEL);
    tap_dr(128'hA5, 8, out);
    tap_dr(128'h5A, 8, out);
    expect_equal("segment select read back", out[7:0], 8'hA5);
    tap_dr(128'h3C, 8, out);
    expect_equal("segment select read back", out[7:0], 8'h5A);

    // Empty segment select scan
    tap_raw(5'b01101, 128'd0, 5, out);
    tap_dr(128'h00, 8, out);
    expect_equal("segment select after an empty scan", out[7:0], 8'h3C);
    tap_reset();
    tap_instruction(IR_SEGSEL);
    tap_dr(128'h00, 8, out);
    expect_equal("segment select after five TMS=1 clocks", out[7:0], 0);

    // BIST with a TMS reset
    open_all(1, 1);
    warm_all(1);
    select = 8'b1001_0110;
    select_slices(select);
    tap_instruction(IR_BIST);
    bist_shift(select, 1'b1, done, fail_bits);
    expect_equal("BIST done before the start", done, 0);
    tap_reset();
    expect_idcode("during BIST");
    select_slices(select);
    tap_instruction(IR_BIST);

    // Handle open and counter fetch during BIST
    csr_write(REG_HANDLE, handle_make(1, 9, 3));
    csr_write(REG_LENGTH, 1234);
    csr_write(REG_HANDLE_OP, HANDLE_OP_OPEN);
    csr_write(REG_COUNT_SEL, 32'h0000_0000);
    csr_expect(REG_COUNT);
    csr_write(REG_COUNT_SEL, 32'h0000_0031);
    csr_expect(REG_COUNT_SEL);
    csr_expect(REG_COUNT);
    csr_expect(REG_HANDLE_OP);

    polls = 0;
    do begin
      bist_shift(select, 1'b1, done, fail_bits);
      polls++;
    end while ((done & select) != select && polls < 40);
    expect_equal("BIST done", done & select, select);
    expect_equal("BIST fail bits", fail_bits, 0);
    bist_shift(select, 1'b0, done, fail_bits);
    wait_not_busy(select);

    check_handle(1, 9);
    check_handle(1, 1);
    check_handle(0, 1);

    // Translations after BIST
    for (int slice = 0; slice < SLICES; slice++) begin
      if (select[slice])
        open_handle(slice, 1, 2, OPEN_LENGTH);
      walks_before[slice] = slice_walks[slice];
    end
    for (int slice = 0; slice < SLICES; slice++)
      send_one(slice % PORTS, slice, 1, epoch_of(slice, 1), slice_key(slice), WARM_VPN, 12'h080, 500);
    drain();
    for (int slice = 0; slice < SLICES; slice++)
      expect_equal($sformatf("slice %0d walks after BIST", slice), slice_walks[slice],
                   walks_before[slice] + select[slice]);

    // The other slices
    run_bist(~select);
    wait_not_busy(8'hFF);

    check_packets();
    check_all_counters();
    expect_idle();
  endtask

  // REVOCATION WITH QUEUED WRITES TEST
  task automatic poll_revocation(output bit busy);
    bit [31:0] status;
    int pending;
    pending = rev_keys.size();
    csr_read(REG_STATUS, status);
    busy = status[0];
    if (!busy)
      complete_revocations(pending);
  endtask

  task automatic test_revoke_queued();
    bit [31:0] key;
    bit busy;
    int gen;
    int port;
    int writes_before;
    longint request_cycle;
    open_all(1, 1);
    warm_all(2);

    for (int round = 0; round <= SLICES; round++) begin
      int slice;
      slice = round % SLICES;

      // Revoked writes held
      key = slice_key(slice);
      port = host_port_of(slice);
      host_hold[port] = 1'b1;
      writes_before = host_port_writes[port];
      for (int n = 0; n < 24; n++) begin
        Packet p;
        p = send(n % PORTS, slice, 1, 1, key, WARM_VPN + n % 2, 12'h100, 200 + n, 16'd0, EITHER);
      end
      tick(150);
      expect_equal($sformatf("host%0d writes while held", port), host_port_writes[port], writes_before);

      gen = current_gen(key);
      register_key(key, gen + 1);
      watch_key = key;
      watch_gen = gen;
      watch_writes = 0;
      revoke(key, gen);
      watch_from = cycle;

      // STATUS[0] stays set while they wait
      for (int n = 0; n < 2; n++) begin
        tick(60);
        poll_revocation(busy);
        expect_equal("STATUS[0] with writes of the revoked key held", busy, 1);
      end

      if (round == SLICES) begin
        // Second revocation waits
        request_cycle = cycle;
        fork
          begin
            tick(250);
            checks++;
            if (rev_op_ack_cycle > request_cycle)
              fail("second REV_OP acknowledged while the first revocation waits for held writes");
            host_hold[port] = 1'b0;
          end
        join_none
        revoke(32'h0DEA_D001, 1);
      end else begin
        // Release two writes at a time until the revocation completes, so that a completion before
        // the slice's own writes have left is seen with old writes still held.
        for (int burst = 0; burst < 64 && busy; burst++) begin
          host_hold[port] = 1'b0;
          tick(2);
          host_hold[port] = 1'b1;
          poll_revocation(busy);
        end
        host_hold[port] = 1'b0;
      end
      wait_revocation();
      checks++;
      if (watch_writes == 0)
        fail($sformatf("no write of the revoked generation was waiting in slice %0d", slice));
      drain();
    end

    check_packets();
    check_all_counters();
    expect_idle();
  endtask

  // SLOW WALK ACROSS REVOCATIONS TEST
  task automatic test_revoke_slow_walk();
    bit [31:0] key;
    bit [31:0] other;
    bit [35:0] vpn;
    bit [35:0] held [5];
    int slice_before [SLICES];
    int gen;
    int walks_before;
    Packet p;
    open_all(1, 1);
    warm_all(1);
    key = slice_key(5);
    other = slice_key(2);
    walk_delay_min = 1;
    walk_delay_max = 4;

    // Held walk across two revocations
    vpn = fresh_page();
    walk_hold[{key, vpn}] = 1'b1;
    walks_before = slice_walks[5];
    p = send(1, 5, 1, 1, key, vpn, 12'h300, 400, 16'd0, FAIL);
    wait_walk(5, walks_before);
    gen = current_gen(key);
    register_key(key, gen + 1);
    revoke(key, gen);
    wait_revocation();
    register_key(other, current_gen(other) + 1);
    revoke(other, current_gen(other) - 1);
    wait_revocation();

    // The late answer carries the newer generation and still must not be installed.
    walk_hold.delete({key, vpn});
    wait_walker_idle();
    tick(40);
    walks_before = slice_walks[5];
    send_one(2, 5, 1, 1, key, vpn, 12'h310, 500);
    drain();
    expect_equal("slice 5 walks after the late answer", slice_walks[5], walks_before + 1);

    // Answer of a revoked generation, its revocation the oldest of the four kept
    for (int other_key = 3; other_key <= 4; other_key++) begin
      register_key(32'h0DEA_D000 + other_key, 2);
      revoke(32'h0DEA_D000 + other_key, 1);
      wait_revocation();
    end
    vpn = fresh_page();
    answer_gen[{key, vpn}] = gen;
    walks_before = slice_walks[5];
    send_one(3, 5, 1, 1, key, vpn, 12'h000, 100);
    drain();
    answer_gen.delete({key, vpn});
    tick(40);
    send_one(0, 5, 1, 1, key, vpn, 12'h000, 100);
    drain();
    expect_equal("slice 5 walks after a revoked answer", slice_walks[5], walks_before + 2);

    // Same key revoked twice
    vpn = fresh_page();
    walk_hold[{other, vpn}] = 1'b1;
    walks_before = slice_walks[2];
    p = send(2, 2, 1, 1, other, vpn, 12'h000, 64, 16'd0, FAIL);
    wait_walk(2, walks_before);
    gen = current_gen(other);
    register_key(other, gen + 1);
    revoke(other, gen);
    revoke(other, gen);
    wait_revocation();
    walk_hold.delete({other, vpn});
    wait_walker_idle();
    tick(40);
    send_one(2, 2, 1, 1, other, vpn, 12'h000, 64);
    drain();
    expect_equal("slice 2 walks after the late answer", slice_walks[2], walks_before + 2);

    // Five walks held in every slice across a revocation
    key = 32'h5EED_0002;
    for (int page = 0; page < 5; page++) begin
      held[page] = fresh_page();
      walk_hold[{key, held[page]}] = 1'b1;
    end
    walks_before = walks_total;
    for (int slice = 0; slice < SLICES; slice++)
      for (int page = 0; page < 5; page++)
        p = send((slice + page) % PORTS, slice, 1, 1, key, held[page], 12'h000, 64, 16'd0, FAIL);
    for (int waited = 0; waited < 1000 && walks_total < walks_before + 5 * SLICES; waited++)
      tick();
    expect_equal("walks held across the revocation", walks_total, walks_before + 5 * SLICES);
    gen = current_gen(key);
    register_key(key, gen + 1);
    revoke(key, gen);
    wait_revocation();
    for (int page = 0; page < 5; page++)
      walk_hold.delete({key, held[page]});
    wait_walker_idle();
    tick(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_before[slice] = slice_walks[slice];
      for (int page = 0; page < 5; page++)
        send_one((slice + page + 1) % PORTS, slice, 1, 1, key, held[page], 12'h100, 64);
    end
    drain();
    for (int slice = 0; slice < SLICES; slice++)
      expect_equal($sformatf("slice %0d walks after the late answers", slice), slice_walks[slice],
                   slice_before[slice] + 5);

    // A follower on a faulting page, its miss swept across the cycle in which the fault closes the group
    for (int delay = 0; delay < 2; delay++) begin
      walk_delay_min = delay;
      walk_delay_max = delay;
      for (int gap = 0; gap < 24; gap++) begin
        vpn = 36'h8_0001_0000 + 36'(4 * (24 * delay + gap));
        walks_before = slice_walks[3];
        send_one(3, 3, 1, 1, key, vpn, 12'h000, 100);
        tick(gap);
        send_one(3, 3, 1, 1, key, vpn, 12'h200, 100);
        drain();
        checks++;
        if (slice_walks[3] != walks_before + 1 && slice_walks[3] != walks_before + 2)
          fail($sformatf("slice 3 sent %0d walks for two packets on one faulting page", slice_walks[3] - walks_before));
      end
    end

    check_packets();
    check_all_counters();
    expect_idle();
  endtask

  // REVOCATIONS IN A ROW TEST
  task automatic test_revoke_row();
    bit [31:0] keys [4];
    int walks_before [SLICES];
    open_all(1, 1);
    keys = '{32'h7E57_0001, 32'h7E57_0002, 32'h7E57_0003, 32'h7E57_0004};
    for (int slice = 0; slice < SLICES; slice++)
      foreach (keys[k])
        warm_pages(slice, 1, keys[k], WARM_VPN, 128);
    drain();
    tick(60);

    for (int round = 0; round < 2; round++) begin
      foreach (keys[k]) begin
        int gen;
        gen = current_gen(keys[k]);
        register_key(keys[k], gen + 1);
        revoke(keys[k], gen);
      end
      wait_revocation();

      // Every slice dropped every page of every key
      for (int slice = 0; slice < SLICES; slice++) begin
        walks_before[slice] = slice_walks[slice];
        for (int page = 0; page < 128; page++)
          foreach (keys[k])
            send_one((slice + page + k) % PORTS, slice, 1, 1, keys[k], WARM_VPN + page, 12'h0C0, 128);
      end
      drain();
      for (int slice = 0; slice < SLICES; slice++)
        expect_equal($sformatf("slice %0d walks after the revocations", slice), slice_walks[slice],
                     walks_before[slice] + 512);
      tick(60);
    end

    // Four keys on 128 consecutive pages fill each way of each set of the two 64-set, 4-way banks
    // exactly once, so a fill never has to evict and every page must now hit.
    for (int slice = 0; slice < SLICES; slice++) begin
      walks_before[slice] = slice_walks[slice];
      for (int page = 0; page < 128; page++)
        foreach (keys[k])
          send_one((slice + page + k + 1) % PORTS, slice, 1, 1, keys[k], WARM_VPN + page, 12'h200, 64);
    end
    drain();
    for (int slice = 0; slice < SLICES; slice++)
      expect_equal($sformatf("slice %0d walks with every way filled once", slice), slice_walks[slice],
                   walks_before[slice]);

    check_packets();
    check_all_counters();
    expect_idle();
  endtask

  // HANDLES TEST
  task automatic test_handles();
    bit [31:0] key;
    bit [31:0] placed;
    bit [35:0] vpn;
    int walks_before;
    longint request_cycle;
    Packet p;
    open_all(1, 1);
    warm_all(3);
    key = slice_key(2);

    // Bound and count
    open_handle(2, 5, 3, 10000);
    check_handle(2, 5);
    send_one(2, 2, 5, 3, key, WARM_VPN, 12'h000, 2000);
    send_one(2, 2, 5, 3, key, WARM_VPN, 12'h800, 3000);
    send_one(2, 2, 5, 3, key, WARM_VPN + 1, 12'h000, 1000);
    send_one(2, 2, 5, 3, key, WARM_VPN + 1, 12'h000, 4001);
    send_one(2, 2, 5, 3, key, WARM_VPN + 1, 12'h000, 4000);
    send_one(2, 2, 5, 3, key, WARM_VPN, 12'h000, 1);
    drain();
    check_handle(2, 5);

    // Closed entry
    close_handle(2, 5);
    check_handle(2, 5);
    send_one(2, 2, 5, 3, key, WARM_VPN, 12'h000, 100);
    drain();

    // New epoch
    open_handle(2, 5, 4, 50000);
    send_one(3, 2, 5, 3, key, WARM_VPN, 12'h000, 100);
    send_one(3, 2, 5, 4, key, WARM_VPN, 12'h000, 100);
    drain();
    check_handle(2, 5);

    // Read and close with parked packets
    vpn = fresh_page();
    walk_hold[{key, vpn}] = 1'b1;
    walks_before = slice_walks[2];
    for (int n = 0; n < 3; n++)
      p = send(n, 2, 5, 4, key, vpn, 12'h010 * n, 300, 16'd0, FAIL);
    wait_walk(2, walks_before);
    tick(30);
    check_handle(2, 5);
    close_handle(2, 5);
    walk_hold.delete({key, vpn});
    drain();
    check_handle(2, 5);

    // Reopen with parked packets
    open_handle(2, 5, 5, 50000);
    vpn = fresh_page();
    walk_hold[{key, vpn}] = 1'b1;
    walks_before = slice_walks[2];
    for (int n = 0; n < 2; n++)
      p = send(n + 1, 2, 5, 5, key, vpn, 12'h020, 500, 16'd0, FAIL);
    wait_walk(2, walks_before);
    tick(30);
    open_handle(2, 5, 6, 50000);
    walk_hold.delete({key, vpn});
    drain();
    send_one(0, 2, 5, 6, key, vpn, 12'h020, 500);
    drain();
    check_handle(2, 5);

    // Read waits for its writes
    host_hold[1] = 1'b1;
    for (int n = 0; n < 6; n++)
      send_one(2, 2, 5, 6, key, WARM_VPN + n % 2, 12'h100, 200 + 10 * n);
    tick(80);
    watch_index = 2 * ENTRIES + 5;
    csr_write(REG_HANDLE, handle_make(2, 5, 6));
    request_cycle = cycle;
    fork
      begin
        tick(250);
        checks++;
        if (csr_ack_cycle > request_cycle)
          fail("handle read acknowledged while the writes it counts are held");
        host_hold[1] = 1'b0;
      end
    join_none
    csr_write(REG_HANDLE_OP, HANDLE_OP_READ, 100000);
    csr_read(REG_PLACED, placed);
    checks++;
    if (placed > written_at_ack)
      fail($sformatf("handle read counts %0d bytes, only %0d had left at its acknowledgement", placed,
                     written_at_ack));
    if (placed <= 500)
      fail($sformatf("handle read counts %0d bytes, none of the held packets", placed));
    drain();
    check_handle(2, 5);

    // Other operation codes do nothing
    handle_op_nothing(32'd0);
    handle_op_nothing(32'd4);
    handle_op_nothing(32'd6);
    handle_op_nothing(32'd7);
    handle_op_nothing(32'h101);
    handle_op_nothing(32'h102);
    check_handle(2, 5);
    send_one(1, 2, 5, 6, key, WARM_VPN, 12'h000, 64);
    drain();

    // Close on every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      open_handle(slice, 7 + slice, 2, 1000);
      send_one(slice % PORTS, slice, 7 + slice, 2, slice_key(slice), WARM_VPN, 12'h000, 100);
    end
    drain();
    for (int slice = 0; slice < SLICES; slice++) begin
      close_handle(slice, 7 + slice);
      send_one((slice + 1) % PORTS, slice, 7 + slice, 2, slice_key(slice), WARM_VPN, 12'h000, 100);
    end
    drain();
    for (int slice = 0; slice < SLICES; slice++)
      check_handle(slice, 7 + slice);

    check_packets();
    check_all_counters();
    check_handle(2, 5);
    expect_idle();
  endtask

  task automatic handle_op_nothing(input bit [31:0] code);
    csr_write(REG_HANDLE, handle_make(2, 5, 9));
    csr_write(REG_LENGTH, 32'h0BAD_0BAD);
    csr_write(REG_HANDLE_OP, code);
  endtask

  // READ DRAIN TEST
  // Each round fills one column queue with writes of one handle behind its held host port, so that the
  // handle read starts its drain with eight or more of them still in the column.
  localparam int DRAIN_SLICES [4] = '{2, 0, 5, 7};
  localparam int DRAIN_PACKETS [4] = '{12, 12, 16, 17};
  localparam int DRAIN_EPOCH = 2;
  localparam bit [31:0] DRAIN_LENGTH = 32'd1_000_000;

  bit drain_released;

  task automatic wait_accepted();
    bit queued;
    do begin
      tick();
      queued = 1'b0;
      for (int receive = 0; receive < PORTS; receive++)
        if (port_queue[receive].size() != 0)
          queued = 1'b1;
    end while (queued);
  endtask

  task automatic check_read_held(int slice, int port, int writes_before, longint request_cycle);
    checks++;
    if (csr_ack_cycle > request_cycle)
      fail($sformatf("handle read of slice %0d acknowledged while host%0d holds every write it counts",
                     slice, port));
    expect_equal($sformatf("host%0d writes while held behind the read", port), host_port_writes[port],
                 writes_before);
  endtask

  task automatic check_read_answer(int slice, int entry, bit [31:0] counted);
    bit [31:0] placed;
    checks++;
    if (written_at_ack != counted)
      fail($sformatf("handle read of slice %0d acknowledged with %0d of the %0d bytes it counts written",
                     slice, written_at_ack, counted));
    csr_read(REG_PLACED, placed);
    expect_equal($sformatf("slice %0d entry %0d bytes placed behind the held port", slice, entry), placed,
                 counted);
    csr_expect(REG_HANDLE_STATE);
    csr_expect(REG_LENGTH);
  endtask

  task automatic test_read_drain();
    bit [31:0] key;
    bit [31:0] counted;
    int slice;
    int entry;
    int port;
    int writes_before;
    longint request_cycle;
    open_all(1, 1);
    warm_all(2);

    foreach (DRAIN_SLICES[round]) begin
      slice = DRAIN_SLICES[round];
      entry = 40 + round;
      port = host_port_of(slice);
      key = slice_key(slice);
      open_handle(slice, entry, DRAIN_EPOCH, DRAIN_LENGTH);

      // Writes queued behind a held port
      // Every fourth packet crosses into the second warm page, so it leaves as two host writes.
      host_hold[port] = 1'b1;
      writes_before = host_port_writes[port];
      counted = 0;
      for (int n = 0; n < DRAIN_PACKETS[round]; n++) begin
        bit [11:0] page_offset;
        int length;
        page_offset = (n % 4 == 3) ? 12'hF00 : 12'h100 + 12'h020 * n;
        length = 300 + 8 * n;
        send_one(n % PORTS, slice, entry, DRAIN_EPOCH, key, WARM_VPN, page_offset, length);
        counted += length;
      end

      // All accepted and counted
      wait_accepted();
      tick(100);
      expect_equal($sformatf("host%0d writes while held", port), host_port_writes[port], writes_before);

      // Read held, then released slowly
      watch_index = slice * ENTRIES + entry;
      csr_write(REG_HANDLE, handle_make(slice, entry, DRAIN_EPOCH));
      request_cycle = cycle;
      drain_released = 1'b0;
      fork
        begin
          tick(300);
          check_read_held(slice, port, writes_before, request_cycle);
          host_rate = 5;
          host_hold[port] = 1'b0;
          drain_released = 1'b1;
        end
      join_none
      csr_write(REG_HANDLE_OP, HANDLE_OP_READ, 4000);
      wait (drain_released);

      // Answer against the writes before it
      check_read_answer(slice, entry, counted);

      host_rate = 100;
      drain();
      check_handle(slice, entry);
    end

    check_packets();
    check_all_counters();
    expect_idle();
  endtask

  // READ DRAIN ON A SHARED PORT TEST
  // Each round holds a handle read's writes in one column behind the held port, fills the port's other
  // column with later writes once the read waits on its drain, then releases the port. The arbiter then
  // alternates between the two columns and every held packet crosses a page, so the read's column keeps
  // each count of its writes over several of the port's writes while the host count runs down.
  localparam int SHARED_SLICES [4] = '{2, 7, 0, 5};
  localparam int SHARED_OTHERS [4] = '{3, 6, 1, 4};
  localparam int SHARED_PACKETS [4] = '{10, 9, 12, 11};
  localparam int SHARED_RATES [4] = '{100, 5, 100, 40};
  localparam int SHARED_LATER = 12;

  task automatic test_read_drain_shared();
    bit [31:0] key;
    bit [31:0] counted;
    int slice;
    int other;
    int entry;
    int port;
    int writes_before;
    longint request_cycle;
    open_all(1, 1);
    warm_all(2);

    foreach (SHARED_SLICES[round]) begin
      slice = SHARED_SLICES[round];
      other = SHARED_OTHERS[round];
      entry = 50 + round;
      port = host_port_of(slice);
      key = slice_key(slice);
      open_handle(slice, entry, DRAIN_EPOCH, DRAIN_LENGTH);

      // Crossing writes held in the column
      host_hold[port] = 1'b1;
      writes_before = host_port_writes[port];
      counted = 0;
      for (int n = 0; n < SHARED_PACKETS[round]; n++) begin
        int length;
        length = 12'h300 + 8 * n;
        send_one(n % PORTS, slice, entry, DRAIN_EPOCH, key, WARM_VPN, 12'hE00 + 12'h010 * n, length);
        counted += length;
      end
      wait_accepted();
      tick(100);
      expect_equal($sformatf("host%0d writes while held", port), host_port_writes[port], writes_before);

      // Read, later writes in the other column, release
      // The later writes are sent well after the read's request, so that they reach the other column
      // after the read has started its drain and are not counted by it.
      watch_index = slice * ENTRIES + entry;
      csr_write(REG_HANDLE, handle_make(slice, entry, DRAIN_EPOCH));
      request_cycle = cycle;
      drain_released = 1'b0;
      fork
        begin
          tick(200);
          for (int n = 0; n < SHARED_LATER; n++)
            send_one(n % PORTS, other, 1, epoch_of(other, 1), slice_key(other), WARM_VPN + n % 2, 12'h100, 64);
          wait_accepted();
          tick(60);
          check_read_held(slice, port, writes_before, request_cycle);
          host_rate = SHARED_RATES[round];
          host_hold[port] = 1'b0;
          drain_released = 1'b1;
        end
      join_none
      csr_write(REG_HANDLE_OP, HANDLE_OP_READ, 4000);
      wait (drain_released);

      // Answer against the writes before it
      check_read_answer(slice, entry, counted);

      host_rate = 100;
      drain();
      check_handle(slice, entry);
    end

    check_packets();
    check_all_counters();
    expect_idle();
  endtask

  // REGISTERS AND COUNTERS TEST
  task automatic test_registers();
    bit [31:0] key;
    bit [5:0] unmapped [8];
    bit [5:0] mapped [10];
    csr_expect(REG_ID);
    expect_idle();

    // Write masks
    mapped = '{REG_ID, REG_STATUS, REG_HANDLE, REG_LENGTH, REG_PLACED, REG_HANDLE_STATE, REG_REV_KEY,
               REG_REV_GEN, REG_COUNT_SEL, REG_COUNT};
    foreach (mapped[i])
      csr_write(mapped[i], 32'hFFFF_FFFF);
    foreach (mapped[i])
      csr_expect(mapped[i]);
    csr_write(REG_HANDLE, 32'h0000_A5C3);
    csr_write(REG_LENGTH, 32'h1357_9BDF);
    csr_write(REG_REV_KEY, 32'h2468_ACE0);
    csr_write(REG_REV_GEN, 32'h0000_5A3C);
    csr_write(REG_COUNT_SEL, 32'h0000_0025);
    foreach (mapped[i])
      csr_expect(mapped[i]);

    // Unmapped addresses
    unmapped = '{6'h07, 6'h0B, 6'h0E, 6'h0F, 6'h10, 6'h1F, 6'h2A, 6'h3F};
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF);
      csr_expect(unmapped[i]);
    end
    foreach (mapped[i])
      csr_expect(mapped[i]);
    csr_expect(REG_HANDLE_OP);
    csr_expect(REG_REV_OP);
    expect_idle();

    // Counters on slice 6
    open_all(1, 1);
    key = slice_key(6);
    send_one(0, 6, 1, 1, key, WARM_VPN, 12'h000, 64);
    drain();
    send_one(1, 6, 1, 1, key, WARM_VPN + 1, 12'h000, 64);
    drain();
    tick(60);
    for (int n = 0; n < 5; n++)
      send_one(n % PORTS, 6, 1, 1, key, WARM_VPN + n % 2, 12'h100, 100 + n);
    drain();
    begin
      Packet p;
      p = send(2, 6, 1, 1, key, WARM_VPN, 12'h000, 64, 16'h0001);
      p = send(2, 6, 1, 1, key, WARM_VPN, 12'h000, 64, 16'h8000);
    end
    send_one(3, 6, 1, 1, key, WARM_VPN, 12'h000, 0);
    send_one(3, 6, 1, 1, key, WARM_VPN, 12'h000, 4097);

    // Format failures start no walk, even on pages that are not cached
    begin
      Packet p;
      p = send(0, 6, 1, 1, key, fresh_page(), 12'h000, 64, 16'h0100);
    end
    send_one(1, 6, 1, 1, key, fresh_page(), 12'h000, 0);
    send_one(0, 6, 50, 1, key, WARM_VPN, 12'h000, 64);
    send_one(1, 6, 1, 2, key, WARM_VPN, 12'h000, 64);
    drain();
    send_one(2, 6, 1, 1, key, 36'h4_0000_0100, 12'h000, 64);
    drain();
    send_one(3, 6, 1, 1, key, 36'h8_0000_0100, 12'h000, 64);
    drain();
    for (int n = 0; n < 3; n++) begin
      send_one(n, 6, 1, 1, key, fresh_page(), 12'h000, 64 * (n + 1));
      drain();
    end

    // Crossing into a read-only page
    send_one(0, 6, 1, 1, key, 36'h3_FFFF_FFFF, 12'h000, 64);
    drain();
    tick(60);
    send_one(1, 6, 1, 1, key, 36'h3_FFFF_FFFF, 12'hF00, 512);
    drain();
    expect_equal("slice 6 packets placed", slice_placed[6], 11);
    expect_equal("slice 6 packets accepted", slice_accepted[6], 22);
    expect_equal("slice 6 walks", slice_walks[6], 9);
    check_counters(6, 9);
    for (int slice = 0; slice < SLICES; slice++)
      if (slice != 6)
        check_counters(slice, 0);
    check_handle(6, 1);

    // Counts per slice
    for (int slice = 0; slice < SLICES; slice++)
      if (slice != 6)
        for (int n = 0; n <= slice; n++)
          send_one(n % PORTS, slice, 1, 1, slice_key(slice), WARM_VPN, 12'h000, 32);
    drain();
    check_all_counters();
    csr_write(REG_COUNT_SEL, 32'h0000_0036);
    csr_expect(REG_COUNT_SEL);
    check_packets();
    expect_idle();
  endtask

  // MIXED RANDOM TRAFFIC TEST
  task automatic test_mixed();
    bit [31:0] keys [4];

    // Every entry opened, the last eight of each slice closed again. Odd and even seeds use
    // complementary epochs and lengths, so that each stored bit is seen at 0 and at 1.
    csr_write(REG_LENGTH, OPEN_LENGTH | (seed % 2 ? 32'h2AAA_AAAA : 32'h1555_5555));
    for (int slice = 0; slice < SLICES; slice++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        csr_write(REG_HANDLE, handle_make(slice, entry, (seed % 2 ? 63 : 0) ^ ((entry * 5 + slice) % 64)));
        csr_write(REG_HANDLE_OP, HANDLE_OP_OPEN);
      end
    for (int slice = 0; slice < SLICES; slice++)
      for (int entry = ENTRIES - 8; entry < ENTRIES; entry++)
        close_handle(slice, entry);

    keys = '{32'h1111_0001, 32'h2222_0002, 32'h3333_0003, 32'h4444_0004};
    host_rate = 75;
    walk_ready_rate = 80;
    walk_delay_min = 1;
    walk_delay_max = 80;
    desc_rate = 85;
    for (int port = 0; port < PORTS; port++)
      for (int n = 0; n < 260; n++) begin
        int slice;
        int entry;
        int epoch;
        int length;
        int kind;
        bit [35:0] vpn;
        bit [11:0] page_offset;
        bit [15:0] rsvd;
        Packet p;
        slice = $urandom_range(SLICES - 1);
        entry = $urandom_range(ENTRIES - 9);
        epoch = epoch_of(slice, entry);
        vpn = 36'h0_0000_0100 + ($urandom_range(1) ? $urandom_range(7) : $urandom_range(127));
        rsvd = 16'd0;
        kind = $urandom_range(99);
        if (kind < 4)
          vpn = 36'h4_0000_0200 + $urandom_range(1);
        else if (kind < 7)
          vpn = 36'h8_0000_0300 + $urandom_range(1);
        else if (kind < 9)
          entry = ENTRIES - 1 - $urandom_range(7);
        else if (kind < 11)
          epoch = epoch + 1;
        else if (kind < 12)
          rsvd = 16'h1 << $urandom_range(15);
        page_offset = $urandom;
        if ($urandom_range(4) == 0)
          page_offset = 12'hFFF - $urandom_range(200);
        length = $urandom_range(4096, 1);
        if (kind == 12)
          length = $urandom_range(1) ? 0 : $urandom_range(8000, 4097);
        p = send(port, slice, entry, epoch, keys[$urandom_range(3)], vpn, page_offset, length, rsvd);
      end
    drain(40000);

    check_packets();
    check_all_counters();
    for (int slice = 0; slice < SLICES; slice++)
      for (int entry = 0; entry < ENTRIES; entry++)
        check_handle(slice, entry);
    expect_idle();
  endtask


  // REVOCATION AND READ BEHIND A HELD HOST0 TEST
  localparam bit [7:0] WEST_SLICES = 8'b0011_0011;
  localparam bit [7:0] EAST_SLICES = 8'b1100_1100;

  int unfinished [$];  // packets of host0 not yet written when completion was seen
  longint revoke_cycle;
  bit released;

  task automatic note_unfinished();
    unfinished.delete();
    foreach (packets[i])
      if (packets[i].accepted && !packets[i].dropped && packets[i].outcome != FAIL &&
          host_port_of(packets[i].slice) == 0 && packets[i].accept_cycle < revoke_cycle &&
          packets[i].writes != packets[i].segments)
        unfinished.push_back(i);
  endtask

  // A packet written with the revoked generation passed lookup before the revocation, and so did every
  // earlier hit from its port to its slice. Such a hit must have left before the completion was seen.
  task automatic check_unfinished(input bit [31:0] key, input int gen);
    checks++;
    foreach (unfinished[u]) begin
      Packet early;
      early = packets[unfinished[u]];
      if (!early.warm)
        continue;
      foreach (packets[i]) begin
        Packet late;
        late = packets[i];
        if (late.key == key && late.port == early.port && late.slice == early.slice && late.writes != 0 &&
            late.write_gen <= gen && late.accept_cycle > early.accept_cycle && late.accept_cycle < revoke_cycle) begin
          fail($sformatf("packet %0d to slice %0d was ahead of packet %0d, written with revoked generation %0d, and still unwritten when the revocation completed",
                         early.id, early.slice, late.id, late.write_gen));
          break;
        end
      end
    end
  endtask

  task automatic poll_until_done(input int polls, output int count);
    bit busy;
    count = 0;
    do begin
      poll_revocation(busy);
      count++;
    end while (busy && count < polls);
    checks++;
    if (busy)
      fail("revocation did not complete after host0 was released");
  endtask

  task automatic test_revoke_drain();
    bit [31:0] key;
    bit [31:0] placed;
    bit busy;
    int gen;
    int polls;
    int writes_before;
    longint request_cycle;
    longint release_cycle;
    key = 32'h0D1A_0001;
    open_all(1, 1);
    warm_all(2);

    for (int round = 0; round < 2; round++) begin
      // The key's pages cached again after the last revocation
      for (int slice = 0; slice < SLICES; slice++)
        if (WEST_SLICES[slice])
          warm_pages(slice, 1, key, WARM_VPN, 2);
      drain();
      tick(60);

      // Writes for host0 queued behind a held port, host1 busy
      host_hold[0] = 1'b1;
      writes_before = host_port_writes[0];
      feed(EAST_SLICES);
      for (int n = 0; n < 48; n++) begin
        int slice;
        bit [11:0] page_offset;
        slice = (n % 4 < 2) ? n % 4 : n % 4 + 2;
        page_offset = $urandom_range(2047);
        send_one((n / 4) % PORTS, slice, 1, 1, (n % 3 == 0) ? slice_key(slice) : key,
                 WARM_VPN + $urandom_range(1), page_offset, $urandom_range(2048, 1));
      end
      tick(200);
      expect_equal("host0 writes while held", host_port_writes[0], writes_before);

      // Revocation, and in the second round a handle read behind it
      gen = current_gen(key);
      register_key(key, gen + 1);
      watch_key = key;
      watch_gen = gen;
      watch_writes = 0;
      revoke_cycle = cycle;
      revoke(key, gen);
      watch_from = cycle;

      // Revoked-key packets after the revocation may place with either generation. The first round sends
      // none, so that the last writes to leave host0 are from before the revocation.
      for (int n = 0; n < 12 && round == 1; n++) begin
        Packet p;
        p = send(n % PORTS, (n % 2) ? 1 : 4, 1, 1, key, WARM_VPN + n % 2, 12'h040, 100 + n, 16'd0, EITHER);
      end

      if (round == 0) begin
        for (int n = 0; n < 12; n++) begin
          tick(60);
          poll_revocation(busy);
          expect_equal("STATUS[0] while host0 holds writes from before the revocation", busy, 1);
        end
      end else begin
        watch_index = 0 * ENTRIES + 1;
        csr_write(REG_HANDLE, handle_make(0, 1, 1));
        request_cycle = cycle;
        fork
          begin
            tick(800);
            checks++;
            if (csr_ack_cycle > request_cycle)
              fail("handle read acknowledged while host0 holds the writes it counts");
            released = 1'b1;
            host_rate = 15;
            host_hold[0] = 1'b0;
          end
        join_none
        csr_write(REG_HANDLE_OP, HANDLE_OP_READ, 100000);
        csr_read(REG_PLACED, placed);
        checks++;
        if (placed > written_at_ack)
          fail($sformatf("handle read counts %0d bytes, only %0d had left the host ports at its acknowledgement",
                         placed, written_at_ack));
        wait (released);
        released = 1'b0;
      end

      // Slow release, completion polled as it drains
      release_cycle = cycle;
      host_rate = 4;
      host_hold[0] = 1'b0;
      poll_until_done(400, polls);
      note_unfinished();
      checks++;
      if (watch_writes == 0)
        fail("no write of the revoked generation was queued behind host0");
      host_rate = 100;
      feeding = 1'b0;
      drain();
      check_unfinished(key, gen);
      $display("revoke_drain round %0d: revocation seen complete %0d cycles after the release, %0d polls",
               round, cycle - release_cycle, polls);
    end

    check_packets();
    check_all_counters();
    for (int slice = 0; slice < SLICES; slice++)
      check_handle(slice, 1);
    expect_idle();
  endtask

  // RST_N IN SUSTAINED TRAFFIC TEST
  bit toggling;

  task automatic toggle_host0();
    toggling = 1'b1;
    fork
      while (toggling) begin
        host_hold[0] = !host_hold[0];
        tick($urandom_range(12, 1));
      end
    join_none
  endtask

  function automatic void mixed_traffic(input int count, input int epoch);
    for (int port = 0; port < PORTS; port++)
      for (int n = 0; n < count; n++) begin
        int slice;
        bit [11:0] page_offset;
        slice = $urandom_range(SLICES - 1);
        page_offset = $urandom;
        send_one(port, slice, 1, epoch, slice_key(slice),
                 $urandom_range(7) == 0 ? fresh_page() : WARM_VPN + $urandom_range(1),
                 page_offset, random_length(page_offset));
      end
  endfunction

  task automatic test_reset_traffic();
    bit [31:0] status;
    int walks_before [SLICES];
    int epoch;
    int accepted_in_reset;
    int writes_in_reset;
    longint release_cycle;
    real offset_ns;
    epoch = 1;
    open_all(1, epoch);
    warm_all(3);

    for (int round = 0; round < 3; round++) begin
      // Sustained traffic to every slice, host0 toggling
      walk_delay_max = 30;
      mixed_traffic(400, epoch);
      toggle_host0();
      tick(300 + 150 * round);

      // A revocation in progress in the second round
      if (round == 1) begin
        register_key(slice_key(0), current_gen(slice_key(0)) + 1);
        revoke(slice_key(0), current_gen(slice_key(0)) - 1);
      end

      // rst_n for four csr_clk cycles, asserted between clk edges, with a register write inside it
      offset_ns = period_ns * $urandom_range(9, 1) / 10.0;
      #(offset_ns);
      rst_n = 1'b0;
      reset_write_cycle = -1;
      fork
        begin
          csr_write(REG_REV_KEY, 32'h5EE0_0000 + round, 2000);
          reset_write_cycle = csr_ack_cycle;
        end
      join_none
      accepted_in_reset = packets_accepted;
      writes_in_reset = host_write_count;
      #(4.0 * 4.0 + 0.1);
      rst_n = 1'b1;
      release_cycle = cycle;
      expect_equal("descriptors accepted while rst_n was low", packets_accepted, accepted_in_reset);
      expect_equal("host writes while rst_n was low", host_write_count, writes_in_reset);
      wait (reset_write_cycle >= 0);
      checks++;
      if (reset_write_cycle < release_cycle)
        fail("register write made during rst_n acknowledged before the reset ended");
      csr_expect(REG_REV_KEY);
      wait_ready();

      // Queued descriptors go on and fail on the closed entries
      drain();
      toggling = 1'b0;
      tick(2);
      host_hold[0] = 1'b0;
      drain();
      check_packets();
      check_all_counters();
      csr_read(REG_STATUS, status);
      expect_equal("STATUS after rst_n in traffic", status, 0);
      csr_expect(REG_HANDLE);
      for (int slice = 0; slice < SLICES; slice++)
        check_handle(slice, 1);

      // Entries closed, translations invalid, then traffic again
      for (int slice = 0; slice < SLICES; slice++)
        send_one(slice % PORTS, slice, 1, epoch, slice_key(slice), WARM_VPN, 12'h000, 64);
      drain();
      epoch++;
      open_all(1, epoch);
      // The third warm page is left out of the traffic, so it is first used here.
      for (int slice = 0; slice < SLICES; slice++) begin
        walks_before[slice] = slice_walks[slice];
        send_one((slice + 1) % PORTS, slice, 1, epoch, slice_key(slice), WARM_VPN + 2, 12'h100, 64);
      end
      drain();
      for (int slice = 0; slice < SLICES; slice++)
        expect_equal($sformatf("slice %0d walks after rst_n in traffic", slice), slice_walks[slice],
                     walks_before[slice] + 1);
      warm_all(3);
      toggle_host0();
      mixed_traffic(200, epoch);
      drain();
      toggling = 1'b0;
      tick(2);
      host_hold[0] = 1'b0;
      drain();
      check_packets();
      check_all_counters();
      for (int slice = 0; slice < SLICES; slice++)
        check_handle(slice, 1);
      expect_idle();
    end

    // A revocation works after the one dropped by the reset
    register_key(slice_key(0), current_gen(slice_key(0)) + 1);
    revoke(slice_key(0), current_gen(slice_key(0)) - 1);
    wait_revocation();
    expect_idle();
  endtask

  // EAST AND WEST HITS TEST
  task automatic test_east_west();
    int pairs [2][2];
    int accepted_before [2];
    int writes_before [HOSTS];
    int rate;
    longint window_start;
    pairs = '{'{3, 0}, '{6, 5}};
    open_all(1, 1);
    warm_all(2);

    foreach (pairs[round]) begin
      int east;
      int west;
      east = pairs[round][0];
      west = pairs[round][1];

      // Two ports for each slice, one-page hits
      for (int n = 0; n < 2600; n++)
        for (int port = 0; port < PORTS; port++) begin
          int slice;
          bit [11:0] page_offset;
          slice = (port < 2) ? east : west;
          page_offset = $urandom_range(4000);
          send_one(port, slice, 1, 1, slice_key(slice), WARM_VPN + $urandom_range(1), page_offset,
                   $urandom_range(4096 - page_offset, 1));
        end
      tick(200);
      window_start = cycle;
      accepted_before[0] = slice_accepted[east];
      accepted_before[1] = slice_accepted[west];
      for (int port = 0; port < HOSTS; port++)
        writes_before[port] = host_port_writes[port];
      tick(2000);
      for (int port = 0; port < PORTS; port++)
        if (port_queue[port].size() == 0)
          fail($sformatf("port %0d ran dry inside the throughput window", port));

      rate = (slice_accepted[east] - accepted_before[0]) * 1000 / (cycle - window_start);
      $display("FIGURE slice%0d_accepts_per_1000_cycles %0d", east, rate);
      checks++;
      if (rate < 999)
        fail($sformatf("east slice %0d took %0d descriptors per 1000 cycles at full rate", east, rate));
      rate = (slice_accepted[west] - accepted_before[1]) * 1000 / (cycle - window_start);
      $display("FIGURE slice%0d_accepts_per_1000_cycles %0d", west, rate);
      checks++;
      if (rate < 999)
        fail($sformatf("west slice %0d took %0d descriptors per 1000 cycles at full rate", west, rate));
      for (int port = 0; port < HOSTS; port++) begin
        rate = (host_port_writes[port] - writes_before[port]) * 1000 / (cycle - window_start);
        $display("FIGURE host%0d_writes_per_1000_cycles_from_two_slices %0d", port, rate);
        checks++;
        if (rate < 999)
          fail($sformatf("host%0d issued %0d writes per 1000 cycles from one slice at full rate", port, rate));
      end

      // Host back-pressure, so that both slices' in_ready falls with descriptors on the way
      host_rate = 40;
      tick(1500);
      host_rate = 100;
      drain();
      check_packets();
      check_counters(east);
      check_counters(west);
      check_handle(east, 1);
      check_handle(west, 1);
    end
    check_all_counters();
    expect_idle();
  endtask

  // PARKED REPLAY ORDER TEST
  localparam int PARK_DEPTH = 8;
  localparam int REPLAY_WAIT_MAX = 200;

  // One released packet per slice
  task automatic wait_replays(input Packet released [SLICES], input string what);
    int waited;
    bit pending;
    waited = 0;
    do begin
      tick();
      waited++;
      pending = 1'b0;
      foreach (released[slice])
        if (released[slice].writes != released[slice].segments)
          pending = 1'b1;
    end while (pending && waited < REPLAY_WAIT_MAX);
    foreach (released[slice]) begin
      checks++;
      if (released[slice].writes != released[slice].segments)
        fail($sformatf("slice %0d: packet %0d (%s) not written within %0d cycles of its release",
                       slice, released[slice].id, what, REPLAY_WAIT_MAX));
    end
  endtask

  task automatic test_park_wrap();
    bit [35:0] pages [PARK_DEPTH];
    Packet parked [SLICES][PARK_DEPTH];
    Packet released [SLICES];
    int lone_order [PARK_DEPTH];
    int held_order [PARK_DEPTH];
    int walks_before;
    lone_order = '{6, 2, 7, 0, 5, 3, 1, 4};
    held_order = '{1, 3, 5, 0, 2, 7, 6, 4};
    open_all(1, 1);
    warm_all(1);
    walk_delay_min = 1;
    walk_delay_max = 4;

    for (int round = 0; round < 2; round++) begin
      // Every parking entry of every slice
      for (int page = 0; page < PARK_DEPTH; page++) begin
        pages[page] = fresh_page();
        for (int slice = 0; slice < SLICES; slice++)
          walk_hold[{slice_key(slice), pages[page]}] = 1'b1;
      end
      walks_before = walks_total;
      for (int page = 0; page < PARK_DEPTH; page++)
        for (int slice = 0; slice < SLICES; slice++)
          parked[slice][page] = send(slice % PORTS, slice, 1, 1, slice_key(slice), pages[page], 12'h000, 64);
      for (int waited = 0; waited < 2000 && walks_total < walks_before + PARK_DEPTH * SLICES; waited++)
        tick();
      expect_equal("walks of the filled parking buffers", walks_total, walks_before + PARK_DEPTH * SLICES);
      tick(20);

      // The packets park in index order, so the page number is also the entry.
      if (round == 0) begin
        // A lone ready entry has no candidate ahead of it and is found only by the wrap-around search.
        foreach (lone_order[step]) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            walk_hold.delete({slice_key(slice), pages[lone_order[step]]});
            released[slice] = parked[slice][lone_order[step]];
          end
          wait_replays(released, $sformatf("entry %0d, the only one ready", lone_order[step]));
        end
      end else begin
        // Hits stalled by host back-pressure fill the output places of every slice, so the answers
        // find the replays ahead of them still waiting and the candidate rotates, wrapping past a
        // high entry.
        for (int port = 0; port < HOSTS; port++)
          host_hold[port] = 1'b1;
        for (int hit = 0; hit < 16; hit++)
          for (int slice = 0; slice < SLICES; slice++)
            send_one(slice % PORTS, slice, 1, 1, slice_key(slice), WARM_VPN, 12'h000, 64);
        tick(100);
        foreach (held_order[step]) begin
          for (int slice = 0; slice < SLICES; slice++)
            walk_hold.delete({slice_key(slice), pages[held_order[step]]});
          tick(30);
        end
        tick(50);
        for (int port = 0; port < HOSTS; port++)
          host_hold[port] = 1'b0;
        foreach (held_order[step]) begin
          for (int slice = 0; slice < SLICES; slice++)
            released[slice] = parked[slice][held_order[step]];
          wait_replays(released, $sformatf("entry %0d, answered behind host back-pressure", held_order[step]));
        end
      end
    end

    drain();
    check_packets();
    check_all_counters();
    for (int slice = 0; slice < SLICES; slice++)
      check_handle(slice, 1);
    expect_idle();
  endtask

  // MAIN
  string test_name;
  string test_names [$];
  int current_index;
  string known_tests [17] = '{"workload", "reset_clk", "reset_csr", "reset_tap", "tap", "revoke_queued",
                              "revoke_slow_walk", "revoke_row", "handles", "registers", "mixed",
                              "revoke_drain", "reset_traffic", "east_west", "read_drain", "read_drain_shared",
                              "park_wrap"};
  int seed;
  bit test_start;
  bit test_end;

  // Run each test in its own process, because one coroutine that holds every test takes
  // minutes to compile.
  initial begin
    wait (test_start && current_index == 0);
    test_workload();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 1);
    test_reset_clk();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 2);
    test_reset_csr();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 3);
    test_reset_tap();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 4);
    test_tap();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 5);
    test_revoke_queued();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 6);
    test_revoke_slow_walk();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 7);
    test_revoke_row();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 8);
    test_handles();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 9);
    test_registers();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 10);
    test_mixed();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 11);
    test_revoke_drain();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 12);
    test_reset_traffic();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 13);
    test_east_west();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 14);
    test_read_drain();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 15);
    test_read_drain_shared();
    test_end = 1'b1;
  end

  initial begin
    wait (test_start && current_index == 16);
    test_park_wrap();
    test_end = 1'b1;
  end

  // Back to the state after start-up between tests of one run
  task automatic next_test();
    feeding = 1'b0;
    toggling = 1'b0;
    tick(2);
    for (int port = 0; port < HOSTS; port++)
      host_hold[port] = 1'b0;
    desc_rate = 100;
    host_rate = 100;
    walk_delay_min = 2;
    walk_delay_max = 12;
    walk_ready_rate = 100;
    drain();
    rst_n = 1'b0;
    tick(24);
    rst_n = 1'b1;
    wait_ready();
  endtask

  initial begin
    model = new;
    next_vpn = 36'h0_0100_0000;
    feeding = 1'b0;
    test_start = 1'b0;
    test_end = 1'b0;
    current_index = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    fork
      begin
        #(400000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end
    #1;
    start_up();
    foreach (test_names[i]) begin
      current_index = -1;
      foreach (known_tests[k])
        if (known_tests[k] == test_names[i])
          current_index = k;
      if (current_index < 0) begin
        fail($sformatf("unknown test %s", test_names[i]));
        continue;
      end
      if (i > 0)
        next_test();
      test_end = 1'b0;
      test_start = 1'b1;
      wait (test_end);
      test_start = 1'b0;
      $display("test=%s seed=%0d ended at %0t ns, cycle %0d", test_names[i], seed, $realtime, cycle);
    end
    finish_run();
  end

endmodule
