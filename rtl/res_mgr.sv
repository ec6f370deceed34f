// Resource manager: pool of 32 common E-DCH resources, MAC-i header rules and the context RAM.
module res_mgr (
  input  logic        core_clk,
  input  logic        clk_mgr,
  input  logic        rst_n,
  input  logic        rst_gate_n,          // reset copy for the gate enable

  input  logic [7:0]  cfg_guard,
  input  logic [7:0]  cfg_timeout,
  input  logic [15:0] cfg_dpcch_chips,
  input  logic [3:0]  cfg_dpcch_slots,

  input  logic        slot_mark,
  input  logic        smp_aligned,
  input  logic        read_current,        // the last readout started on the current timebase

  input  logic        det_strobe,
  input  logic [3:0]  det_sig,
  input  logic [6:0]  det_delay,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] det_energy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  det_seq,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [4:0]  job_resource,
  output logic [6:0]  job_delay,
  output logic [7:0]  job_seq,
  output logic [16:0] job_pos,
  output logic        job_current,         // the job's result comes from the current timebase

  input  logic        plist_valid,
  output logic        plist_ready,
  input  logic [31:0] plist_data,

  output logic        ai_req_valid,
  input  logic        ai_req_ready,
  output logic [8:0]  ai_req_data,
  output logic        grant_req_valid,
  input  logic        grant_req_ready,
  output logic [20:0] grant_req_data,
  input  logic        grant_valid,         // grant link port, for the copy of its resource fields
  input  logic        grant_ready,
  output logic        path_req_valid,
  input  logic        path_req_ready,
  output logic [31:0] path_req_data,
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [20:0] hdr_data,

  output logic        ev_alloc,
  output logic        ev_result_drop,
  output logic        ev_header_drop,
  output logic        ev_mismatch,
  output logic        ev_timeout,
  output logic        ev_alloc_drop,
  output logic [5:0]  st_held,
  output logic [31:0] st_mismatch,
  output logic [31:0] st_last_det,

  output logic        en_mgr
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] ALLOCATED = 2'd1;
  localparam logic [1:0] ACTIVE    = 2'd2;
  localparam logic [1:0] RELEASING = 2'd3;  // timed out, not yet back in the pool

  // RESULT REGISTER, UNGATED

  logic       result_valid;
  logic [3:0] result_sig;
  logic [6:0] result_delay;
  logic [7:0] result_seq;
  logic       result_take;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (det_strobe) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (det_strobe & (~result_valid | result_take)) begin
      result_sig <= det_sig;
      result_delay <= det_delay;
      result_seq <= det_seq;
    end
  end

  assign ev_result_drop = det_strobe & result_valid & ~result_take;

  // A result can wait in the register across an iq reset while the AI link is not
  // ready. Its flag is taken from the readout at load and cleared while the stream
  // is not aligned, so the searcher does not count the job of an older timebase.
  logic       result_current;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_current <= 1'b0;
    end else if (!smp_aligned) begin
      result_current <= 1'b0;
    end else if (det_strobe & (~result_valid | result_take)) begin
      result_current <= read_current;
    end
  end

  // RESOURCE TABLE

  logic [1:0]  state [32];
  logic [7:0]  timer [32];
  logic [4:0]  pool [32];           // release order, head at entry 0
  logic [5:0]  pool_count;
  logic [31:0] mismatch;
  logic [31:0] last_det;

  logic [1:0]  state_next [32];
  logic [31:0] held;
  logic [31:0] releasing;
  logic [31:0] timed_out;           // the slot mark's own judgement
  logic [31:0] expire;
  logic [31:0] release_now;
  logic [31:0] restart;
  logic [31:0] nonfree;
  logic [4:0]  head;
  logic [31:0] head_hot;            // pool head, decoded
  logic [31:0] guard_ok;            // timer out of guard
  logic        guard_passed;        // ungated, one cycle behind the pool head and timers
  logic        mark_seen;
  logic        pool_moved;
  logic        any_releasing;
  logic        pool_push;
  logic [31:0] push_hot;            // lowest releasing resource
  logic [4:0]  push_res;
  logic [31:0] due;                 // timer + 1 reaches the timeout, a cycle late
  logic [31:0] cleared;             // timer cleared at the last edge
  logic [31:0] clear;
  logic        timeout_short;
  logic        head_granted;
  logic        hdr_busy;            // ungated, a header in the pipeline, part of en_mgr
  logic [31:0] hdr_sel;             // its resource, decoded
  logic        hdr_release;         // its stage 3 releases the resource

  assign head = pool[0];

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      guard_ok[r] = timer[r] >= cfg_guard;
      held[r] = (state[r] == ALLOCATED) | (state[r] == ACTIVE);
      nonfree[r] = state[r] != FREE;
      releasing[r] = state[r] == RELEASING;
      timed_out[r] = slot_mark & held[r] & (cleared[r] ? timeout_short : due[r]);
      expire[r] = timed_out[r] & ~(hdr_busy & hdr_sel[r]);
    end
  end

  assign release_now = expire | (hdr_release ? hdr_sel : 32'd0);

  assign any_releasing = |releasing;
  assign timeout_short = cfg_timeout <= 8'd1;

  always_comb begin
    push_res = 5'd0;
    for (int r = 31; r >= 0; r--) begin
      if (releasing[r]) begin
        push_res = 5'(r);
      end
    end
    for (int r = 0; r < 32; r++) begin
      push_hot[r] = pool_push & (push_res == 5'(r));
    end
  end

  // Pushes wait while a header is in the pipeline, so that a resource released in its
  // stage 3 still joins the releases of the same mark in index order.
  assign pool_push = any_releasing & ~hdr_busy;

  // The timeout compare is registered. A timer cleared at the last edge reads 0, and one
  // counted at the last edge cannot meet another slot mark, so only a cleared timer needs
  // the short-timeout case. Held resources keep the clock running, so due stays current.
  always_ff @(posedge clk_mgr) begin
    for (int r = 0; r < 32; r++) begin
      due[r] <= {1'b0, timer[r]} + 9'd1 >= {1'b0, cfg_timeout};
    end
  end

  // HEADER PIPELINE

  // Stage 0 loads the RAM input registers, stage 1 is the RAM read, stage 2 registers
  // word 0 at the pins and stage 3 decides, in one cycle. Only one header is in flight.
  // Besides its own accesses the RAM serves only reads for the grant queue in its
  // stages 1 to 3, which reach the pins after word 0 has been read there and do not
  // disturb it, so the read register needs no enable.

  logic [3:0]  hdr_stage;           // ungated
  logic [4:0]  hdr_res;
  logic [15:0] hdr_ernti;
  logic        hdr_marked;          // a slot mark came in stages 0 to 2
  logic        hdr_overdue;         // and would have released the header's resource
  logic        hdr_short;           // with a POOL timeout of 0 or 1
  logic [63:0] ctx_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ctx_word;            // state bits are rewritten, never read
  /* verilator lint_on UNUSEDSIGNAL */
  logic        hdr_target_held;
  logic        hdr_accept;
  logic        hdr_due;
  logic        hdr_drop_early;
  logic        hdr_read;
  logic        hdr_first;
  logic        hdr_match;
  logic        hdr_restart;
  logic        hdr_late;
  logic        hdr_keep;
  logic        hdr_write;

  logic        grant_wait;          // ungated, the grant queue is not empty
  logic [4:0]  grant_queue [32];    // resources of the waiting requests in arrival order
  logic [4:0]  grant_head_res;      // resource of the oldest waiting request
  logic        grant_fetch;         // reads the oldest request's E-RNTI from the context RAM
  logic [1:0]  grant_fetching;      // ungated, that read one and two cycles on
  logic        grant_fetched;       // ungated, grant_ernti holds the oldest request's E-RNTI
  logic [15:0] grant_ernti;
  logic [4:0]  grant_head;          // ungated, oldest waiting request
  logic [4:0]  grant_tail;          // ungated, next free entry
  logic        grant_last;          // one request waits
  logic        grant_enqueue;
  logic        grant_dequeue;
  logic [31:0] grant_waiting;       // ungated, resources with a request in the queue
  logic        grant_push;
  logic [4:0]  grant_push_res;
  logic        grant_out_free;
  logic [4:0]  grant_out_res;       // ungated copies of the grant link's resource fields
  logic [4:0]  grant_skid_res;

  logic        alloc_try;
  logic        alloc_now;
  logic        alloc_drop;
  logic        plist_take;
  logic        plist_write;

  // A header for a resource that is not held is dropped as soon as it is at the link head,
  // also while another header is in flight.
  assign hdr_target_held = held[hdr_data[20:16]] & ~expire[hdr_data[20:16]];
  assign hdr_accept = hdr_valid & (~hdr_target_held | ~hdr_busy);
  assign hdr_drop_early = hdr_accept & ~hdr_target_held;
  assign hdr_read = hdr_accept & hdr_target_held;
  assign hdr_ready = hdr_accept;

  always_comb begin
    hdr_due = 1'b0;
    hdr_first = 1'b0;
    for (int r = 0; r < 32; r++) begin
      hdr_due = hdr_due | (hdr_sel[r] & timed_out[r]);
      hdr_first = hdr_first | (hdr_sel[r] & (state[r] == ALLOCATED));
    end
  end

  // hdr_busy equals the OR of the stages. It is registered on its own to keep that OR off
  // the allocation and release paths, which it drives with a fanout of over 40.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_stage <= 4'd0;
      hdr_busy <= 1'b0;
    end else begin
      hdr_stage <= {hdr_stage[2:0], hdr_read};
      hdr_busy <= hdr_read | (|hdr_stage[2:0]);
    end
  end

  always_ff @(posedge clk_mgr) begin
    if (hdr_read) begin
      hdr_res <= hdr_data[20:16];
      hdr_ernti <= hdr_data[15:0];
      for (int r = 0; r < 32; r++) begin
        hdr_sel[r] <= hdr_data[20:16] == 5'(r);
      end
    end
    ctx_word <= ctx_read;
  end

  // The resource of a header in flight is kept out of the release at a slot mark. These
  // flops keep what the mark found, with the timeout it had, for stage 3.
  always_ff @(posedge clk_mgr or negedge rst_n) begin
    if (!rst_n) begin
      hdr_marked <= 1'b0;
      hdr_overdue <= 1'b0;
      hdr_short <= 1'b0;
    end else if (hdr_read) begin
      hdr_marked <= 1'b0;
      hdr_overdue <= 1'b0;
      hdr_short <= 1'b0;
    end else if (slot_mark & hdr_busy) begin
      hdr_marked <= 1'b1;
      hdr_overdue <= hdr_due;
      hdr_short <= timeout_short;
    end
  end

  // Stage 3 acts as though the header came before a mark that fell in its flight. A restart
  // then leaves the timer at 1, which a timeout of 0 or 1 releases at once.
  assign hdr_match = ctx_word[47:32] == hdr_ernti;
  assign hdr_restart = hdr_first | hdr_match;
  assign hdr_late = hdr_marked | slot_mark;
  assign hdr_release = hdr_stage[3] & (hdr_restart ? hdr_short | (slot_mark & timeout_short)
                                                   : hdr_overdue | hdr_due);
  assign hdr_keep = hdr_stage[3] & hdr_restart & ~hdr_release;
  assign hdr_write = hdr_stage[3] & hdr_first;

  assign restart = hdr_keep ? hdr_sel : 32'd0;

  assign ev_header_drop = hdr_drop_early;
  assign ev_mismatch = hdr_stage[3] & ~hdr_first & ~hdr_match;

  // GRANT REQUEST

  // A request that the grant link cannot take at once joins a queue behind the older ones, so
  // no header waits for the link. A resource has at most one request in the block and the
  // link together, because it is not allocated again while one waits, so 32 entries suffice.
  // The queue keeps the resource only. Stage 3 has written the E-RNTI to word 0 of the
  // resource's context, which no access changes while the request waits, because only an
  // allocation or a first header writes word 0. The oldest request's E-RNTI is read from
  // there when the RAM is free, which it is in stages 1 and 2 of any header, and the
  // request is offered to the link two cycles after that read.
  assign grant_head_res = grant_queue[grant_head];
  assign grant_req_valid = (grant_wait & grant_fetched) | (hdr_write & ~grant_wait);
  assign grant_req_data = grant_wait ? {grant_head_res, grant_ernti} : {hdr_res, hdr_ernti};
  assign grant_push = grant_req_valid & grant_req_ready;
  assign grant_push_res = grant_req_data[20:16];
  assign grant_enqueue = hdr_write & (grant_wait | ~grant_req_ready);
  assign grant_dequeue = grant_wait & grant_fetched & grant_req_ready;
  assign grant_last = grant_head + 5'd1 == grant_tail;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_wait <= 1'b0;
      grant_head <= 5'd0;
      grant_tail <= 5'd0;
      grant_waiting <= 32'd0;
      grant_fetching <= 2'd0;
      grant_fetched <= 1'b0;
    end else begin
      grant_fetching <= {grant_fetching[0], grant_fetch};
      grant_fetched <= grant_fetching[1] | (grant_fetched & ~grant_dequeue);
      grant_wait <= grant_enqueue | (grant_wait & ~(grant_dequeue & grant_last));
      if (grant_dequeue) begin
        grant_head <= grant_head + 5'd1;
      end
      if (grant_enqueue) begin
        grant_tail <= grant_tail + 5'd1;
      end
      for (int r = 0; r < 32; r++) begin
        grant_waiting[r] <= (grant_waiting[r] & ~(grant_dequeue & (grant_push_res == 5'(r))))
                          | (grant_enqueue & hdr_sel[r]);
      end
    end
  end

  // Every header in stage 3 loads the entry at the tail, first header or not, whether or not
  // the link takes its request, to keep the state decode and the link's ready off the enables.
  // The entry counts only once the tail moves on. The tail entry is always free, because the
  // queue never holds 32 requests while the link holds none.
  always_ff @(posedge clk_mgr) begin
    if (hdr_stage[3]) begin
      grant_queue[grant_tail] <= hdr_res;
    end
    if (grant_fetching[1]) begin
      grant_ernti <= ctx_read[47:32];
    end
  end

  // The grant link's skid entry is full exactly while its in_ready is low. The copies follow
  // the link's data registers, so that a resource is not allocated again while its request
  // is still in the link, even with the manager clock stopped.
  assign grant_out_free = ~grant_valid | grant_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_out_res <= 5'd0;
      grant_skid_res <= 5'd0;
    end else if (grant_out_free) begin
      if (!grant_req_ready) begin
        grant_out_res <= grant_skid_res;
      end else if (grant_push) begin
        grant_out_res <= grant_push_res;
      end
    end else if (grant_push) begin
      grant_skid_res <= grant_push_res;
    end
  end

  assign head_granted = |(grant_waiting & head_hot)
                      | (grant_valid & (grant_out_res == head))
                      | (~grant_req_ready & (grant_skid_res == head));

  // ALLOCATION

  // The guard check of the head is registered to keep the pool mux off the allocation path.
  // Allocation therefore skips the cycle after a slot boundary or a pool change, and it waits
  // for the pool refill after a boundary, so a released resource is at the tail first. A head
  // whose grant request still waits fails the check, and it can only gain one while it is
  // released in stage 3, which pool_moved covers.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_passed <= 1'b0;
      mark_seen <= 1'b0;
      pool_moved <= 1'b0;
    end else begin
      guard_passed <= |(head_hot & guard_ok) & ~head_granted;
      mark_seen <= slot_mark;
      pool_moved <= alloc_now | any_releasing | hdr_release;
    end
  end

  // Resources start releasing only after a slot mark or a stage 3 release, and release on
  // until pool_moved is set, so mark_seen, hdr_busy and pool_moved cover the releasing states.
  assign alloc_try = result_valid & ~slot_mark & ~mark_seen & ~pool_moved & ~hdr_busy;
  assign alloc_now = alloc_try & (pool_count != 6'd0) & guard_passed & job_ready & ai_req_ready;
  assign alloc_drop = alloc_try & ((pool_count == 6'd0) | ~guard_passed | ~job_ready);
  assign result_take = alloc_now | alloc_drop;

  assign ai_req_valid = alloc_now;
  assign ai_req_data = {head, result_sig};

  assign job_valid = alloc_now;
  assign job_resource = head;
  assign job_delay = result_delay;
  assign job_seq = result_seq + {4'd0, cfg_dpcch_slots};
  assign job_pos = {cfg_dpcch_chips, 1'b0} + {10'd0, result_delay} - 17'd8;
  assign job_current = result_current;

  assign ev_alloc = alloc_now;
  assign ev_alloc_drop = alloc_drop;
  assign ev_timeout = |release_now;

  // STATE UPDATE

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      state_next[r] = state[r];
      if (release_now[r]) begin
        state_next[r] = RELEASING;
      end else if (alloc_now & head_hot[r]) begin
        state_next[r] = ALLOCATED;
      end else if (restart[r] & (state[r] == ALLOCATED)) begin
        state_next[r] = ACTIVE;
      end else if (push_hot[r]) begin
        state_next[r] = FREE;
      end
      clear[r] = release_now[r] | (restart[r] & ~hdr_late) | (alloc_now & head_hot[r]);
    end
  end

  always_ff @(posedge clk_mgr or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 32; r++) begin
        state[r] <= FREE;
        timer[r] <= 8'd0;
      end
      cleared <= '1;
      mismatch <= 32'd0;
      last_det <= 32'd0;
    end else begin
      cleared <= clear;
      for (int r = 0; r < 32; r++) begin
        state[r] <= state_next[r];
        if (clear[r]) begin
          timer[r] <= 8'd0;
        end else if (restart[r]) begin
          timer[r] <= 8'd1;
        end else if (slot_mark & ~&timer[r]) begin
          timer[r] <= timer[r] + 8'd1;
        end
      end
      if (alloc_now) begin
        mismatch <= mismatch & ~head_hot;
        last_det <= {1'b1, 11'd0, result_sig, 1'b0, result_delay, 3'd0, head};
      end
      if (ev_mismatch) begin
        mismatch <= mismatch | hdr_sel;
      end
    end
  end

  // Pool in release order
  always_ff @(posedge clk_mgr or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        pool[i] <= 5'(i);
      end
      pool_count <= 6'd32;
    end else if (alloc_now) begin
      for (int i = 0; i < 31; i++) begin
        pool[i] <= pool[i + 1];
      end
      pool_count <= pool_count - 6'd1;
    end else if (pool_push) begin
      pool[pool_count[4:0]] <= push_res;
      pool_count <= pool_count + 6'd1;
    end
  end

  // The head is also kept decoded, entry for entry with pool[0], so that the guard check
  // and the allocation decode need no 32-way mux of the head. On the placed 2.0 netlist
  // the mux of the timers by the head missed by 0.28 ns.
  always_ff @(posedge clk_mgr or negedge rst_n) begin
    if (!rst_n) begin
      head_hot <= 32'd1;
    end else if (alloc_now) begin
      for (int r = 0; r < 32; r++) begin
        head_hot[r] <= pool[1] == 5'(r);
      end
    end else if (pool_push & (pool_count[4:0] == 5'd0)) begin
      head_hot <= push_hot;
    end
  end

  assign st_mismatch = mismatch;
  assign st_last_det = last_det;

  // PATH LISTS

  logic [2:0]  plist_index;
  logic [31:0] plist_hold;
  logic        plist_free;

  assign plist_free = ~hdr_busy & ~alloc_now;
  assign plist_ready = path_req_ready & plist_free;
  assign path_req_valid = plist_valid & plist_free;
  assign path_req_data = plist_data;
  assign plist_take = plist_valid & plist_ready;
  assign plist_write = plist_take & (plist_index[0] | plist_data[31]);

  always_ff @(posedge clk_mgr or negedge rst_n) begin
    if (!rst_n) begin
      plist_index <= 3'd0;
    end else if (plist_take) begin
      plist_index <= plist_data[31] ? 3'd0 : plist_index + 3'd1;
    end
  end

  always_ff @(posedge clk_mgr) begin
    if (plist_take & ~plist_index[0]) begin
      plist_hold <= plist_data;
    end
  end

  // CONTEXT RAM

  // Word 0: state [63:62], E-RNTI [47:32], signature [27:24], delay [22:16], slot [7:0].
  // Words 1 to 4: path list, even entry in [31:0], odd entry in [63:32].

  logic        ctx_enable;
  logic        ctx_write;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_data;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_data;
  logic        ram_pending;         // ungated copy of ram_enable, part of en_mgr

  // The read for the grant queue comes last, and one is in flight at most.
  always_comb begin
    ctx_enable = 1'b1;
    ctx_write = 1'b1;
    ctx_addr = {hdr_res, 3'd0};
    ctx_data = {ACTIVE, 14'd0, hdr_ernti, ctx_word[31:0]};
    grant_fetch = 1'b0;
    if (hdr_write) begin
      ctx_addr = {hdr_res, 3'd0};
    end else if (alloc_now) begin
      ctx_addr = {head, 3'd0};
      ctx_data = {ALLOCATED, 30'd0, 4'd0, result_sig, 1'b0, result_delay, 8'd0, result_seq};
    end else if (hdr_stage[0]) begin
      ctx_write = 1'b0;
    end else if (plist_write) begin
      ctx_addr = {plist_data[29:25], 3'd1 + {1'b0, plist_index[2:1]}};
      ctx_data = plist_index[0] ? {plist_data, plist_hold} : {32'd0, plist_data};
    end else if (grant_wait & ~grant_fetched & ~|grant_fetching) begin
      ctx_write = 1'b0;
      ctx_addr = {grant_head_res, 3'd0};
      grant_fetch = 1'b1;
    end else begin
      ctx_enable = 1'b0;
      ctx_write = 1'b0;
    end
  end

  // The macro's control inputs need a long setup at the slow corner, so every access is
  // registered first and reaches the pins a cycle later with no logic in between.
  always_ff @(posedge clk_mgr or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= ctx_enable;
      ram_write <= ctx_write;
    end
  end

  always_ff @(posedge clk_mgr) begin
    ram_addr <= ctx_addr;
    ram_data <= ctx_data;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_pending <= 1'b0;
    end else begin
      ram_pending <= ctx_enable;
    end
  end

  ram_1p_256x64 u_ctx_ram (
    .clk        (clk_mgr),
    .enable     (ram_enable),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (ram_data),
    .read_data  (ctx_read)
  );

  // GATE ENABLE AND STATUS, UNGATED

  logic held_any;                   // any resource not free, a cycle late

  // held_any follows the state a cycle late and stays off the state update. The gap after
  // an allocation is covered by ram_pending, because the allocation writes the RAM.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_any <= 1'b0;
    end else begin
      held_any <= |nonfree;
    end
  end

  // The gate is also open in reset, so the manager's flops see the reset at power-up in
  // simulation too, where a reset that starts low has no falling edge.
  // A waiting grant request keeps it open for the read of its E-RNTI, because its
  // resource may already have been released.
  assign en_mgr = ~rst_gate_n | slot_mark | result_valid | hdr_valid | hdr_busy | plist_valid
                | ram_pending | held_any | grant_wait;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_held <= 6'd0;
    end else begin
      st_held <= 6'($countones(held));
    end
  end

  // ASSERTIONS

  // Immediate form, so that four-state simulators also parse it. Values at the edge are those
  // of the cycle before, as for a concurrent assertion.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk) begin
    if (rst_n & ram_enable) begin
      a_ctx_ram_gated: assert (en_mgr);
    end
    if (rst_n & grant_enqueue & ~grant_dequeue & grant_wait) begin
      a_grant_queue_room: assert (grant_head != grant_tail);
    end
    if (rst_n & grant_fetching[1]) begin
      a_grant_fetch_gated: assert (en_mgr);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
