package dpe_model_pkg;

  // FORMATS
  typedef logic [159:0] desc_t;
  typedef logic [149:0] wr_cmd_t;
  typedef logic [96:0]  host_cmd_t;

  typedef struct packed {
    logic [31:0] buf_addr;
    logic [15:0] rsvd;
    logic [15:0] length;
    logic [15:0] handle;
    logic [47:0] offset;
    logic [31:0] rkey;
  } desc_fields_t;

  localparam int unsigned PAGE_BYTES       = 4096;
  localparam int unsigned SLICES           = 8;
  localparam int unsigned ENTRIES          = 128;
  localparam int unsigned COUNTERS         = 4;
  localparam int unsigned KEPT_REVOCATIONS = 4;

  // SLICE HANDLE OPERATIONS
  localparam logic [1:0] OP_OPEN  = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_COUNT = 2'd3;

  // SLICE COUNTERS
  localparam int unsigned CNT_PLACED = 0;
  localparam int unsigned CNT_FAILED = 1;
  localparam int unsigned CNT_PARKED = 2;
  localparam int unsigned CNT_WALKS  = 3;

  // TOP REGISTERS
  localparam logic [5:0] REG_ID           = 6'h00;
  localparam logic [5:0] REG_STATUS       = 6'h01;
  localparam logic [5:0] REG_HANDLE       = 6'h02;
  localparam logic [5:0] REG_LENGTH       = 6'h03;
  localparam logic [5:0] REG_PLACED       = 6'h04;
  localparam logic [5:0] REG_HANDLE_OP    = 6'h05;
  localparam logic [5:0] REG_HANDLE_STATE = 6'h06;
  localparam logic [5:0] REG_REV_KEY      = 6'h08;
  localparam logic [5:0] REG_REV_GEN      = 6'h09;
  localparam logic [5:0] REG_REV_OP       = 6'h0A;
  localparam logic [5:0] REG_COUNT_SEL    = 6'h0C;
  localparam logic [5:0] REG_COUNT        = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4450_4501;

  localparam logic [31:0] HANDLE_OP_OPEN  = 32'd1;
  localparam logic [31:0] HANDLE_OP_CLOSE = 32'd2;
  localparam logic [31:0] HANDLE_OP_READ  = 32'd3;

  typedef enum int {
    FAIL_NONE,
    FAIL_FORMAT,      // reserved bit set, length 0 or over 4096
    FAIL_HANDLE,      // entry closed or another epoch
    FAIL_FAULT,       // walker fault on a page touched
    FAIL_REVOKED,     // generation covered by a kept revocation
    FAIL_PERMISSION,  // no write permission on a page touched
    FAIL_BOUND        // over the remaining length
  } fail_e;

  // walker answer, as seen by the waiting packets
  typedef enum int {
    ANSWER_INSTALL,   // installed, waiters replay
    ANSWER_REPLAY,    // stale walk, waiters replay and walk again on a miss
    ANSWER_FAIL       // fault or revoked generation, waiters fail
  } answer_e;

  // action of a register write
  typedef enum int {
    CSR_NONE,
    CSR_OPEN,
    CSR_CLOSE,
    CSR_READ,
    CSR_REVOKE,
    CSR_COUNT
  } csr_action_e;

  typedef struct {
    bit          ok;     // 0 unmapped, the walker faults
    bit [39:0]   ppn;
    bit          write;
    bit [15:0]   gen;
  } xlate_t;

  typedef struct {
    bit          open;
    bit          known;  // 0 after reset or BIST: only the open bit is defined
    bit [5:0]    epoch;
    bit [31:0]   length;
    bit [31:0]   placed;
  } handle_t;

  typedef struct {
    bit [31:0]   key;
    bit [15:0]   gen;
  } revocation_t;

  typedef struct {
    bit          placed;
    fail_e       reason;
    wr_cmd_t     cmd;
    int unsigned host_count;  // 1 or 2 when placed
    host_cmd_t   host [2];
  } outcome_t;

  // DESCRIPTOR FIELDS
  function automatic desc_t desc_make(bit [31:0] key, bit [47:0] offset, bit [15:0] handle,
                                      bit [15:0] length, bit [31:0] buf_addr, bit [15:0] rsvd = 16'd0);
    desc_fields_t fields;
    fields.rkey     = key;
    fields.offset   = offset;
    fields.handle   = handle;
    fields.length   = length;
    fields.rsvd     = rsvd;
    fields.buf_addr = buf_addr;
    return desc_t'(fields);
  endfunction

  function automatic bit [31:0] desc_key(desc_t d);
    return d[31:0];
  endfunction

  function automatic bit [47:0] desc_offset(desc_t d);
    return d[79:32];
  endfunction

  function automatic bit [15:0] desc_handle(desc_t d);
    return d[95:80];
  endfunction

  function automatic bit [15:0] desc_length(desc_t d);
    return d[111:96];
  endfunction

  function automatic bit [15:0] desc_rsvd(desc_t d);
    return d[127:112];
  endfunction

  function automatic bit [31:0] desc_buf(desc_t d);
    return d[159:128];
  endfunction

  function automatic bit [15:0] handle_make(bit [2:0] slice, bit [6:0] entry, bit [5:0] epoch);
    return {epoch, entry, slice};
  endfunction

  function automatic bit [2:0] handle_slice(bit [15:0] handle);
    return handle[2:0];
  endfunction

  function automatic bit [6:0] handle_entry(bit [15:0] handle);
    return handle[9:3];
  endfunction

  function automatic bit [5:0] handle_epoch(bit [15:0] handle);
    return handle[15:10];
  endfunction

  function automatic bit desc_format_ok(desc_t d);
    return desc_rsvd(d) == 16'd0 && desc_length(d) != 16'd0 && desc_length(d) <= 16'd4096;
  endfunction

  // PAGES AND SEGMENTS
  // Only meaningful for a descriptor that passes desc_format_ok.
  function automatic int unsigned desc_pages(desc_t d);
    bit [47:0] first;
    bit [47:0] last;
    first = desc_offset(d);
    last  = first + 48'(desc_length(d)) - 48'd1;
    return (last[47:12] != first[47:12]) ? 2 : 1;
  endfunction

  function automatic bit [35:0] desc_vpn(desc_t d, int unsigned page);
    bit [47:0] first;
    first = desc_offset(d);
    return first[47:12] + 36'(page);
  endfunction

  function automatic bit [12:0] first_segment_bytes(desc_t d);
    bit [47:0] first;
    int unsigned room;
    first = desc_offset(d);
    room  = PAGE_BYTES - int'(first[11:0]);
    return (int'(desc_length(d)) < room) ? 13'(desc_length(d)) : 13'(room);
  endfunction

  function automatic wr_cmd_t wr_cmd_make(desc_t d, bit [39:0] ppn0, bit [39:0] ppn1);
    bit [12:0] len0;
    bit [12:0] len1;
    bit [47:0] first;
    len0  = first_segment_bytes(d);
    len1  = 13'(desc_length(d)) - len0;
    first = desc_offset(d);
    return {len1, ppn1, desc_buf(d), len0, ppn0, first[11:0]};
  endfunction

  // ppn1 is left open by the format when there is no second segment
  function automatic wr_cmd_t wr_cmd_care(wr_cmd_t cmd);
    wr_cmd_t care;
    care = '1;
    if (cmd[149:137] == 13'd0)
      care[136:97] = '0;
    return care;
  endfunction

  function automatic bit wr_cmd_match(wr_cmd_t expected, wr_cmd_t actual);
    wr_cmd_t care;
    care = wr_cmd_care(expected);
    return ((expected ^ actual) & care) == '0;
  endfunction

  function automatic host_cmd_t host_cmd_make(bit [51:0] addr, bit [12:0] len, bit [31:0] buf_addr);
    return {buf_addr, len, addr};
  endfunction

  // Split a slice write command into its host writes, first segment first.
  function automatic int unsigned host_writes(wr_cmd_t cmd, output host_cmd_t host [2]);
    bit [12:0] len0;
    bit [12:0] len1;
    bit [31:0] buf0;
    len0 = cmd[64:52];
    len1 = cmd[149:137];
    buf0 = cmd[96:65];
    host[0] = host_cmd_make(cmd[51:0], len0, buf0);
    host[1] = host_cmd_make({cmd[136:97], 12'd0}, len1, buf0 + 32'(len0));
    return (len1 != 13'd0) ? 2 : 1;
  endfunction

  class dpe_model;

    xlate_t        page_table [bit [67:0]];
    handle_t       handles    [SLICES][ENTRIES];
    revocation_t   kept       [SLICES][$];
    bit [31:0]     counters   [SLICES][COUNTERS];

    // top registers
    bit [15:0]     reg_handle;
    bit [31:0]     reg_length;
    bit [31:0]     reg_placed;
    bit [6:0]      reg_handle_state;
    bit            reg_read_known;  // the last read hit an entry with defined contents
    bit [31:0]     reg_rev_key;
    bit [15:0]     reg_rev_gen;
    bit [5:0]      reg_count_sel;
    bit [31:0]     reg_count;

    function new();
      for (int s = 0; s < SLICES; s++)
        reset_slice(s);
      reset_registers();
    endfunction

    // PAGE TABLE
    function void map_page(bit [31:0] key, bit [35:0] vpn, bit [39:0] ppn, bit write, bit [15:0] gen);
      xlate_t x;
      x.ok    = 1'b1;
      x.ppn   = ppn;
      x.write = write;
      x.gen   = gen;
      page_table[{key, vpn}] = x;
    endfunction

    function void unmap_page(bit [31:0] key, bit [35:0] vpn);
      page_table.delete({key, vpn});
    endfunction

    // What the walker answers for (key, vpn) now; ok = 0 is a fault.
    function xlate_t walk(bit [31:0] key, bit [35:0] vpn);
      xlate_t x;
      if (page_table.exists({key, vpn}))
        return page_table[{key, vpn}];
      x.ok    = 1'b0;
      x.ppn   = '0;
      x.write = 1'b0;
      x.gen   = '0;
      return x;
    endfunction

    // REVOCATIONS
    function void revoke(int unsigned slice, bit [31:0] key, bit [15:0] gen);
      revocation_t r;
      r.key = key;
      r.gen = gen;
      kept[slice].push_back(r);
      if (kept[slice].size() > KEPT_REVOCATIONS)
        void'(kept[slice].pop_front());
    endfunction

    function void revoke_all(bit [31:0] key, bit [15:0] gen);
      for (int s = 0; s < SLICES; s++)
        revoke(s, key, gen);
    endfunction

    // 1 when a kept revocation of key covers gen (gen not greater)
    function bit gen_revoked(int unsigned slice, bit [31:0] key, bit [15:0] gen);
      foreach (kept[slice][i])
        if (kept[slice][i].key == key && gen <= kept[slice][i].gen)
          return 1'b1;
      return 1'b0;
    endfunction

    // A walk in flight across a revocation of its key is stale. A stale answer
    // that also carries a revoked generation is not ordered by the rules, so a
    // bench should accept a replay or a failure for it.
    function answer_e answer_outcome(int unsigned slice, bit [31:0] key, bit ok, bit [15:0] gen, bit stale);
      if (!ok)
        return ANSWER_FAIL;
      if (stale)
        return ANSWER_REPLAY;
      if (gen_revoked(slice, key, gen))
        return ANSWER_FAIL;
      return ANSWER_INSTALL;
    endfunction

    // HANDLES
    function void open_handle(int unsigned slice, bit [6:0] entry, bit [5:0] epoch, bit [31:0] length);
      handles[slice][entry].open   = 1'b1;
      handles[slice][entry].known  = 1'b1;
      handles[slice][entry].epoch  = epoch;
      handles[slice][entry].length = length;
      handles[slice][entry].placed = '0;
    endfunction

    function void close_handle(int unsigned slice, bit [6:0] entry);
      handles[slice][entry].open = 1'b0;
    endfunction

    function handle_t read_handle(int unsigned slice, bit [6:0] entry);
      return handles[slice][entry];
    endfunction

    function bit [31:0] remaining(int unsigned slice, bit [6:0] entry);
      return handles[slice][entry].length - handles[slice][entry].placed;
    endfunction

    // COUNTERS
    function bit [31:0] counter(int unsigned slice, int unsigned index);
      return counters[slice][index];
    endfunction

    function void count(int unsigned slice, int unsigned index, int unsigned amount = 1);
      counters[slice][index] += 32'(amount);
    endfunction

    // PACKET OUTCOME
    // Decide a packet at the count stage with the translations of its pages
    // (x1 is ignored for a one-page packet). Changes no state.
    function outcome_t outcome_with(int unsigned slice, desc_t d, xlate_t x0, xlate_t x1);
      outcome_t o;
      bit [6:0] entry;
      bit [31:0] key;
      int unsigned pages;
      o.placed     = 1'b0;
      o.reason     = FAIL_NONE;
      o.cmd        = '0;
      o.host_count = 0;
      o.host[0]    = '0;
      o.host[1]    = '0;
      entry = handle_entry(desc_handle(d));
      key   = desc_key(d);

      if (!desc_format_ok(d)) begin
        o.reason = FAIL_FORMAT;
        return o;
      end
      pages = desc_pages(d);

      if (!handles[slice][entry].open || handles[slice][entry].epoch != handle_epoch(desc_handle(d))) begin
        o.reason = FAIL_HANDLE;
        return o;
      end

      if (!x0.ok || (pages == 2 && !x1.ok)) begin
        o.reason = FAIL_FAULT;
        return o;
      end

      if (gen_revoked(slice, key, x0.gen) || (pages == 2 && gen_revoked(slice, key, x1.gen))) begin
        o.reason = FAIL_REVOKED;
        return o;
      end

      if (!x0.write || (pages == 2 && !x1.write)) begin
        o.reason = FAIL_PERMISSION;
        return o;
      end

      if (32'(desc_length(d)) > remaining(slice, entry)) begin
        o.reason = FAIL_BOUND;
        return o;
      end

      o.placed     = 1'b1;
      o.cmd        = wr_cmd_make(d, x0.ppn, (pages == 2) ? x1.ppn : 40'd0);
      o.host_count = host_writes(o.cmd, o.host);
      return o;
    endfunction

    // The same, with the translations the walker gives now.
    function outcome_t outcome(int unsigned slice, desc_t d);
      xlate_t x0;
      xlate_t x1;
      x0 = walk(desc_key(d), desc_vpn(d, 0));
      x1 = walk(desc_key(d), desc_vpn(d, 1));
      return outcome_with(slice, d, x0, x1);
    endfunction

    // Count update of a packet that passed the count stage.
    function void commit(int unsigned slice, desc_t d, outcome_t o);
      bit [6:0] entry;
      entry = handle_entry(desc_handle(d));
      if (o.placed) begin
        handles[slice][entry].placed += 32'(desc_length(d));
        count(slice, CNT_PLACED);
      end else begin
        count(slice, CNT_FAILED);
      end
    endfunction

    // RESET AND BIST
    function void reset_slice(int unsigned slice);
      for (int e = 0; e < ENTRIES; e++) begin
        handles[slice][e].open   = 1'b0;
        handles[slice][e].known  = 1'b0;
        handles[slice][e].epoch  = '0;
        handles[slice][e].length = '0;
        handles[slice][e].placed = '0;
      end
      kept[slice].delete();
      for (int c = 0; c < COUNTERS; c++)
        counters[slice][c] = '0;
    endfunction

    // BIST overwrites the handle table, so only the open bit stays defined.
    function void bist_slice(int unsigned slice);
      for (int e = 0; e < ENTRIES; e++) begin
        handles[slice][e].open  = 1'b0;
        handles[slice][e].known = 1'b0;
      end
    endfunction

    // TOP REGISTER MAP
    function void reset_registers();
      reg_handle       = '0;
      reg_length       = '0;
      reg_placed       = '0;
      reg_handle_state = '0;
      reg_read_known   = 1'b1;
      reg_rev_key      = '0;
      reg_rev_gen      = '0;
      reg_count_sel    = '0;
      reg_count        = '0;
    endfunction

    // Register write with its handle operation, counter fetch or revocation
    // start carried out on the model at once. slice_in_bist turns a handle
    // operation into nothing.
    function csr_action_e csr_write(bit [5:0] addr, bit [31:0] data, bit slice_in_bist = 1'b0);
      handle_t h;
      int unsigned slice;
      bit [6:0] entry;
      slice = 32'(handle_slice(reg_handle));
      entry = handle_entry(reg_handle);
      case (addr)
        REG_HANDLE:    reg_handle = data[15:0];
        REG_LENGTH:    reg_length = data;
        REG_REV_KEY:   reg_rev_key = data;
        REG_REV_GEN:   reg_rev_gen = data[15:0];
        REG_REV_OP:    return CSR_REVOKE;
        REG_COUNT_SEL: begin
          reg_count_sel = {data[5:4], 1'b0, data[2:0]};
          reg_count     = counters[data[2:0]][data[5:4]];
          return CSR_COUNT;
        end
        REG_HANDLE_OP: begin
          if (slice_in_bist)
            return CSR_NONE;
          case (data)
            HANDLE_OP_OPEN: begin
              open_handle(slice, entry, handle_epoch(reg_handle), reg_length);
              return CSR_OPEN;
            end
            HANDLE_OP_CLOSE: begin
              close_handle(slice, entry);
              return CSR_CLOSE;
            end
            HANDLE_OP_READ: begin
              h = read_handle(slice, entry);
              reg_length       = h.length;
              reg_placed       = h.placed;
              reg_handle_state = {h.epoch, h.open};
              reg_read_known   = h.known;
              return CSR_READ;
            end
            default: return CSR_NONE;
          endcase
        end
        default: ;
      endcase
      return CSR_NONE;
    endfunction

    // Expected read data and the bits that can be checked. STATUS is live, so
    // only its unused bits are checked, and the results of a read of an entry
    // whose contents are undefined are left open.
    function bit [31:0] csr_read(bit [5:0] addr, output bit [31:0] care);
      care = '1;
      if (!reg_read_known && (addr == REG_LENGTH || addr == REG_PLACED))
        care = '0;
      if (!reg_read_known && addr == REG_HANDLE_STATE)
        care = ~32'h0000_007E;
      case (addr)
        REG_ID:           return ID_VALUE;
        REG_STATUS: begin
          care = ~32'h0000_FF01;
          return '0;
        end
        REG_HANDLE:       return {16'd0, reg_handle};
        REG_LENGTH:       return reg_length;
        REG_PLACED:       return reg_placed;
        REG_HANDLE_STATE: return {25'd0, reg_handle_state};
        REG_REV_KEY:      return reg_rev_key;
        REG_REV_GEN:      return {16'd0, reg_rev_gen};
        REG_COUNT_SEL:    return {26'd0, reg_count_sel};
        REG_COUNT:        return reg_count;
        default:          return '0;
      endcase
    endfunction

  endclass

endpackage
