// Merge of the slice write commands onto the two host write ports, with drain tracking.
module dpe_write_merge (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ports_enable,  // low from the assertion of rst_n
    input  wire [7:0]    in_valid,      // descriptors entering the slices
    input  wire [7:0]    wr_valid,
    input  wire [1199:0] wr_cmd,
    output wire [7:0]    wr_ready,
    output wire          host0_valid,
    output wire [96:0]   host0_cmd,
    input  wire          host0_ready,
    output wire          host1_valid,
    output wire [96:0]   host1_cmd,
    input  wire          host1_ready,
    input  wire [1:0]    drain_start,   // 0 revocation, 1 handle read
    output wire [1:0]    drain_done     // valid from the cycle after drain_start
);

localparam COLUMN_DEPTH = 16;
localparam COLUMN_BITS  = 4;            // count width less one

// COLUMN QUEUES
// Column c holds slices c and c + 4. One of the two gets wr_ready in a cycle,
// so the queue has a single write port and needs no select per entry.
wire [3:0]  column_valid;
wire [3:0]  column_last;
wire [3:0]  column_take;
wire [3:0]  column_pop;
wire [96:0] column_write [0:3];
wire [COLUMN_BITS:0] column_count [0:3];

genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : g_column
        wire [149:0]          cmd_a = wr_cmd[c*150 +: 150];
        wire [149:0]          cmd_b = wr_cmd[(c+4)*150 +: 150];
        wire                  push_a;
        wire                  push_b;
        wire                  push;
        wire [149:0]          cmd_in;
        wire [COLUMN_BITS:0]  count_next;
        wire                  room_next;
        wire                  waiting_a;
        wire                  waiting_b;
        wire                  grant_b;
        reg  [149:0]          head;

        reg  [149:0]             entry [0:COLUMN_DEPTH-1];
        reg  [COLUMN_DEPTH-1:0]  write_select;   // one-hot
        reg  [COLUMN_DEPTH-1:0]  read_select;    // one-hot
        reg  [COLUMN_BITS:0]     count;
        reg                      ready_a;
        reg                      ready_b;
        reg                      last_b;         // slice c + 4 made the last push
        reg                      recent_b;       // slice c + 4 took the last descriptor
        reg                      second;         // first segment of the head has left
        reg  [31:0]              second_buf;

        assign push_a = wr_valid[c] & ready_a;
        assign push_b = wr_valid[c+4] & ready_b;
        assign push   = push_a | push_b;
        assign cmd_in = ready_b ? cmd_b : cmd_a;

        integer write_index;
        integer read_index;

        always @(posedge clk)
            for (write_index = 0; write_index < COLUMN_DEPTH; write_index = write_index + 1)
                if (push && write_select[write_index])
                    entry[write_index] <= cmd_in;

        always @(*) begin
            head = 150'd0;
            for (read_index = 0; read_index < COLUMN_DEPTH; read_index = read_index + 1)
                head = head | ({150{read_select[read_index]}} & entry[read_index]);
        end

        // Ready for the next cycle
        // A slice whose command was not taken still holds it, so it goes
        // first and two waiting slices alternate. With none waiting, ready goes
        // to the slice that took the last descriptor, so that an isolated hit
        // does not wait a cycle here.
        assign count_next = count + push - column_pop[c];
        assign room_next  = count_next != COLUMN_DEPTH;
        assign waiting_a  = wr_valid[c] & ~push_a;
        assign waiting_b  = wr_valid[c+4] & ~push_b;
        assign grant_b    = waiting_a & waiting_b ? ~last_b
                          : waiting_a | waiting_b ? waiting_b
                          : recent_b;

        always @(posedge clk)
            if (!rst_n) begin
                write_select <= 1;
                read_select  <= 1;
                count        <= 0;
                ready_a      <= 1'b0;
                ready_b      <= 1'b0;
                last_b       <= 1'b0;
                recent_b     <= 1'b0;
            end else begin
                if (push)
                    write_select <= {write_select[COLUMN_DEPTH-2:0], write_select[COLUMN_DEPTH-1]};
                if (column_pop[c])
                    read_select <= {read_select[COLUMN_DEPTH-2:0], read_select[COLUMN_DEPTH-1]};
                if (push)
                    last_b <= push_b;
                if (in_valid[c] ^ in_valid[c+4])
                    recent_b <= in_valid[c+4];
                count   <= count_next;
                ready_a <= room_next & ~grant_b;
                ready_b <= room_next & grant_b;
            end

        assign wr_ready[c]   = ready_a;
        assign wr_ready[c+4] = ready_b;

        // Head write
        // The second segment is written at ppn1 * 4096 from buf + len0. The sum
        // is formed while the first segment leaves.
        assign column_valid[c] = count != 0;
        assign column_last[c]  = second | (head[149:137] == 13'd0);
        assign column_pop[c]   = column_take[c] & column_last[c];
        assign column_count[c] = count;
        assign column_write[c] = second ? {second_buf, head[149:137], head[136:97], 12'd0} : head[96:0];

        always @(posedge clk)
            if (!rst_n)
                second <= 1'b0;
            else if (column_take[c])
                second <= ~column_last[c];

        always @(posedge clk)
            if (column_take[c] & ~column_last[c])
                second_buf <= head[96:65] + {19'd0, head[64:52]};
    end
endgenerate

// HOST PORTS
// Port 0 takes columns 0 and 1, port 1 columns 2 and 3. Each port ends in a
// buffer at the east edge, and the buffer's room flag is the only signal that
// runs back west to the column arbiters. hostN_valid and hostN_cmd come from
// flops, and hostN_ready reaches only this buffer's registers.
wire [1:0] host_ready = {host1_ready, host0_ready};
wire [1:0] host_valid;
wire [1:0] host_room;
wire [1:0] host_push;           // the column arbiter's pick
wire [1:0] host_pop;
wire [1:0] host_held [0:1];     // count with the carry and the pick, before any pop
wire [1:0] host_popped;         // pop of the cycle before
wire [1:0] host_source;         // column of the push, within the port
wire [193:0] host_cmd;
wire [1:0] carry_entered;       // port 0's count with the carry's entry, before any pop

genvar p;
generate
    for (p = 0; p < 2; p = p + 1) begin : g_host
        wire        valid_low  = column_valid[2*p];
        wire        valid_high = column_valid[2*p+1];
        wire        pick_high;
        wire [96:0] write;

        reg         last_high;

        // Column arbiter
        assign pick_high = valid_high & (~valid_low | ~last_high);
        assign host_push[p] = host_room[p] & (valid_low | valid_high);
        assign host_source[p] = pick_high;
        assign column_take[2*p]   = host_room[p] & valid_low & ~pick_high;
        assign column_take[2*p+1] = host_room[p] & pick_high;
        assign write = pick_high ? column_write[2*p+1] : column_write[2*p];

        always @(posedge clk)
            if (!rst_n)
                last_high <= 1'b0;
            else if (host_push[p])
                last_high <= pick_high;

        if (p == 0) begin : g_carry
            wire [1:0]  count_next;
            wire [2:0]  read_next;
            wire [96:0] head;
            wire [96:0] head_second;
            wire [96:0] head_after_pop;
            wire [96:0] head_kept;
            wire [96:0] head_next;

            reg         carry_valid;
            reg  [96:0] carry_cmd;
            reg         room_q;
            reg         valid_q;
            reg         pop_q;
            reg  [1:0]  count;          // entries, the carry not included
            reg  [2:0]  write_select;   // one-hot
            reg  [2:0]  read_select;    // one-hot
            reg  [96:0] entry0;
            reg  [96:0] entry1;
            reg  [96:0] entry2;
            reg  [96:0] cmd_q;

            // Carry
            // Columns 0 and 1 lie in the west half and the buffer at the east
            // edge, so the pick waits a cycle halfway along the spine. The third
            // entry keeps one write a cycle with the carry in the loop.
            always @(posedge clk)
                if (!rst_n)
                    carry_valid <= 1'b0;
                else
                    carry_valid <= host_push[0];

            always @(posedge clk)
                if (host_push[0])
                    carry_cmd <= write;

            // Buffer entries
            // The room flag counts the carry as an entry.
            assign host_room[0]  = room_q;
            assign host_valid[0] = valid_q & ports_enable;
            assign host_pop[0]   = host_valid[0] & host_ready[0];
            assign host_held[0]  = count + carry_valid + host_push[0];
            assign carry_entered = count + carry_valid;
            assign count_next    = carry_entered - host_pop[0];

            always @(posedge clk)
                if (carry_valid & write_select[0])
                    entry0 <= carry_cmd;

            always @(posedge clk)
                if (carry_valid & write_select[1])
                    entry1 <= carry_cmd;

            always @(posedge clk)
                if (carry_valid & write_select[2])
                    entry2 <= carry_cmd;

            always @(posedge clk)
                if (!rst_n) begin
                    count        <= 2'd0;
                    write_select <= 3'b001;
                    read_select  <= 3'b001;
                    room_q       <= 1'b0;
                    valid_q      <= 1'b0;
                    pop_q        <= 1'b0;
                end else begin
                    count        <= count_next;
                    if (carry_valid)
                        write_select <= {write_select[1:0], write_select[2]};
                    read_select  <= read_next;
                    room_q       <= (count_next + host_push[0]) != 2'd3;
                    valid_q      <= count_next != 2'd0;
                    pop_q        <= host_pop[0];
                end

            // Port register
            // As at port 1, cmd_q reloads rather than holds, so that its enable
            // (the carry, or two entries or more) comes from registers. The read
            // select moves by an exclusive or, not an enable, for the same reason.
            assign read_next   = read_select ^ ({3{host_pop[0]}} & (read_select ^ {read_select[1:0], read_select[2]}));
            assign head        = ({97{read_select[0]}} & entry0) | ({97{read_select[1]}} & entry1)
                               | ({97{read_select[2]}} & entry2);
            assign head_second = ({97{read_select[2]}} & entry0) | ({97{read_select[0]}} & entry1)
                               | ({97{read_select[1]}} & entry2);

            assign head_after_pop = count[1] ? head_second : carry_cmd;
            assign head_kept      = count == 2'd0 ? carry_cmd : head;

            dpe_late_select #(.WIDTH(97)) u_head_select (
                .select    (host_pop[0]),
                .when_high (head_after_pop),
                .when_low  (head_kept),
                .selected  (head_next)
            );

            always @(posedge clk)
                if (carry_valid | count[1])
                    cmd_q <= head_next;

            assign host_popped[0] = pop_q;
            assign host_cmd[96:0] = cmd_q;
        end else begin : g_direct
            wire [1:0]  count_next;
            wire        next_pointer;
            wire [96:0] head_after_pop;
            wire [96:0] head_kept;
            wire [96:0] head_next;

            reg         room_q;
            reg         valid_q;
            reg         pop_q;
            reg  [1:0]  count;
            reg         write_pointer;
            reg         read_pointer;
            reg  [96:0] entry0;
            reg  [96:0] entry1;
            reg  [96:0] cmd_q;

            // Buffer entries
            assign host_room[p]  = room_q;
            assign host_valid[p] = valid_q & ports_enable;
            assign host_pop[p]   = host_valid[p] & host_ready[p];
            assign host_held[p]  = count + host_push[p];
            assign count_next    = host_held[p] - host_pop[p];

            always @(posedge clk)
                if (host_push[p] & ~write_pointer)
                    entry0 <= write;

            always @(posedge clk)
                if (host_push[p] & write_pointer)
                    entry1 <= write;

            always @(posedge clk)
                if (!rst_n) begin
                    count         <= 2'd0;
                    write_pointer <= 1'b0;
                    read_pointer  <= 1'b0;
                    room_q        <= 1'b0;
                    valid_q       <= 1'b0;
                    pop_q         <= 1'b0;
                end else begin
                    count         <= count_next;
                    write_pointer <= write_pointer ^ host_push[p];
                    read_pointer  <= next_pointer;
                    room_q        <= count_next != 2'd2;
                    valid_q       <= count_next != 2'd0;
                    pop_q         <= host_pop[p];
                end

            // Port register
            // cmd_q reloads the next head from the entries or the push rather than
            // holding, so its enable (a push or a full buffer) comes from registers.
            // Holding would put hostN_ready on the enable of its clock gate. Both
            // candidate heads are formed from registers, and hostN_ready selects
            // between them in the last gate ahead of cmd_q. The select is a module
            // of its own because logic synthesis, which sees no input delay, had
            // moved the pop to the front of the head's mux and left four gates
            // behind hostN_ready.
            assign next_pointer   = read_pointer ^ host_pop[p];
            assign head_after_pop = count != 2'd2 ? write : read_pointer ? entry0 : entry1;
            assign head_kept      = count == 2'd0 ? write : read_pointer ? entry1 : entry0;

            dpe_late_select #(.WIDTH(97)) u_head_select (
                .select    (host_pop[p]),
                .when_high (head_after_pop),
                .when_low  (head_kept),
                .selected  (head_next)
            );

            always @(posedge clk)
                if (host_push[p] | ~room_q)
                    cmd_q <= head_next;

            assign host_popped[p]       = pop_q;
            assign host_cmd[p*97 +: 97] = cmd_q;
        end
    end
endgenerate

assign host0_valid = host_valid[0];
assign host1_valid = host_valid[1];
assign host0_cmd   = host_cmd[96:0];
assign host1_cmd   = host_cmd[193:97];

// DRAIN TRACKERS
// An event is drained when every command that was in the merge at the event
// has left the host ports. Each column counts its commands still ahead of the
// event, and each host buffer keeps the position of the last such write.
// The host side counts pops from pop_q, a cycle late, so that hostN_ready
// reaches no tracker; drain_done may rise a cycle later than the last pop,
// never earlier.
genvar k;
generate
    for (k = 0; k < 2; k = k + 1) begin : g_drain
        reg  [COLUMN_BITS:0] column_left [0:3];
        reg  [1:0]           host_left   [0:1];
        reg                  carry_older;   // the carry holds a command of the event
        wire [3:0] column_clear;
        wire [1:0] host_clear;
        wire       older_push;

        for (c = 0; c < 4; c = c + 1) begin : g_column_left
            always @(posedge clk)
                if (!rst_n)
                    column_left[c] <= 0;
                else if (drain_start[k])
                    column_left[c] <= column_count[c] - column_pop[c];
                else if (column_pop[c] && column_left[c] != 0)
                    column_left[c] <= column_left[c] - 1'b1;

            assign column_clear[c] = column_left[c] == 0;
        end

        // Port 0
        // The start counts the carry and that cycle's pick with the buffer. A
        // later pick is marked at the pick, while its column still counts it,
        // and the mark rides the carry and reloads the count as the command
        // enters the buffer. The marked carry also holds drain_done low, since
        // its column may already read clear.
        always @(posedge clk)
            if (!rst_n)
                carry_older <= 1'b0;
            else
                carry_older <= host_push[0] & ~(host_source[0] ? column_clear[1] : column_clear[0]);

        always @(posedge clk)
            if (!rst_n)
                host_left[0] <= 2'd0;
            else if (drain_start[k])
                host_left[0] <= host_held[0];
            else if (carry_older)
                host_left[0] <= carry_entered;
            else if (host_popped[0] && host_left[0] != 2'd0)
                host_left[0] <= host_left[0] - 2'd1;

        assign host_clear[0] = host_left[0] == 2'd0 && !carry_older;

        // Port 1
        // A write popped in this cycle is still counted here and leaves the
        // count with its pop_q in the next.
        assign older_push = host_push[1] & ~column_clear[2 + host_source[1]];

        always @(posedge clk)
            if (!rst_n)
                host_left[1] <= 2'd0;
            else if (drain_start[k] || older_push)
                host_left[1] <= host_held[1];
            else if (host_popped[1] && host_left[1] != 2'd0)
                host_left[1] <= host_left[1] - 2'd1;

        assign host_clear[1] = host_left[1] == 2'd0;

        assign drain_done[k] = (&column_clear) & (&host_clear);
    end
endgenerate

endmodule
