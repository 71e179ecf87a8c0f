// ===========================================================================
// gmu_tb.sv : self-checking top-level testbench of Damietta-GMU
// ===========================================================================

`timescale 1ns/1ps

module gmu_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int  PEERS              = 8;
  localparam int  TAGS               = 16;
  localparam real RING_PERIOD        = 8.0;
  localparam int  RING_RETURN        = 3;
  localparam real RING_RESET_NS      = 32.0;
  localparam int  CORE_RESET_CYCLES  = 34;
  localparam real CORE_RESET_NS      = 32.0;
  localparam int  PEER_ALLOWANCE     = 4;
  localparam int  STREAM_BEFORE_FALL = 8;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_K_LO        = 7'h01;
  localparam logic [6:0] REG_K_HI        = 7'h02;
  localparam logic [6:0] REG_CHUNK       = 7'h03;
  localparam logic [6:0] REG_MASK_LO     = 7'h04;
  localparam logic [6:0] REG_MASK_HI     = 7'h05;
  localparam logic [6:0] REG_INJECT      = 7'h06;
  localparam logic [6:0] REG_INJECT_PEER = 7'h07;
  localparam logic [6:0] REG_COMMIT      = 7'h08;
  localparam logic [6:0] REG_APPLY_LO    = 7'h09;
  localparam logic [6:0] REG_APPLY_HI    = 7'h0A;
  localparam logic [6:0] REG_PARITY_LO   = 7'h10;
  localparam logic [6:0] REG_PARITY_HI   = 7'h11;
  localparam logic [6:0] REG_STATUS      = 7'h12;

  localparam logic [7:0] STATUS_TAG_ERROR = 8'h04;

  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_RANDOM      = 1;
  localparam int ORDER_LEAD        = 2;
  localparam int ORDER_ALTERNATE   = 3;
  localparam int ORDER_CHUNK       = 4;

  localparam int ALONE_LANE         = 1;
  localparam int ALONE_PEER         = 5;
  localparam int ALONE_STALL_CYCLES = 100;

  // =========================================================================
  // Clocks, ports and design
  // =========================================================================

  logic             clk            = 1'b0;
  logic             ring_clk       = 1'b0;
  logic             rst_n          = 1'b0;
  logic             ring_rst_n     = 1'b0;
  logic             in_valid       = 1'b0;
  logic [255:0]     in_flit        = '0;
  logic             in_ready;
  logic [PEERS-1:0] in_peer_ready;
  logic             out_valid;
  logic             out_ready      = 1'b0;
  logic [255:0]     out_flit;
  logic             ring_in_valid  = 1'b0;
  logic [7:0]       ring_in_data   = 8'h00;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;

  real   clk_period = 0.952;
  string test_name  = "workload";
  string case_root  = "tests/cases";
  int    seed       = 1;

  gmu dut (
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_flit        (in_flit),
    .in_peer_ready  (in_peer_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_flit       (out_flit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    #0.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges drift across
  // the core clock's.
  initial begin
    #1.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int core_low_edges  = 0;
  int core_high_edges = 0;
  bit in_ready_seen   = 1'b0;

  // =========================================================================
  // Verdict
  // =========================================================================

  bit     failed   = 1'b0;
  longint watchdog = 200000;

  function automatic void fail(string text);
    if (!failed)
      $display("BENCH FAIL %s: %s (%0t ps, cycle %0d)", test_name, text, $time, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  always @(posedge clk)
    if (cycle > watchdog)
      fail($sformatf("watchdog, the run did not finish within %0d cycles", watchdog));

  // =========================================================================
  // Case files
  // =========================================================================

  typedef struct {
    byte          kind;
    int           peer;
    int           chunk;
    int           apply;
    int           k;
    int           chunk_log2;
    int           mask;
    int           inject;
    int           inject_peer;
    int           cycles;
    logic [255:0] flit;
  } stim_line_t;

  typedef struct {
    int           chunk;
    logic [255:0] flit;
  } out_line_t;

  typedef struct {
    logic [255:0] flit;
    int           peer;
    int           chunk;
  } queued_flit_t;

  string        case_name;
  stim_line_t   stim[$];
  out_line_t    expect_lines[$];
  logic [7:0]   expect_status;
  logic [15:0]  expect_parity;

  function automatic bit comment_line(string line);
    return line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ";
  endfunction

  task automatic load_case(input string name);
    int           fd;
    int           count;
    int           line_number;
    int           status_lines;
    string        line;
    string        path;
    stim_line_t   entry;
    out_line_t    out_entry;
    int           status_value;
    int           parity_value;

    case_name = name;
    stim.delete();
    expect_lines.delete();

    path = {case_root, "/", name, "/stimulus.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot open ", path});
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (comment_line(line))
        continue;
      entry = '{default: 0, flit: '0};
      entry.kind = line[0];
      case (line[0])
        "I": count = $sscanf(line, "I %d %d %h", entry.k, entry.chunk_log2, entry.mask) == 3;
        "F": count = $sscanf(line, "F %d %d %h", entry.peer, entry.chunk, entry.flit) == 3;
        "C": count = $sscanf(line, "C %d %d %d %h %h %d", entry.apply, entry.k, entry.chunk_log2,
                             entry.mask, entry.inject, entry.inject_peer) == 6;
        "P": count = $sscanf(line, "P %d", entry.cycles) == 1;
        default: count = 0;
      endcase
      if (count == 0)
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      if ((entry.kind == "I") != (stim.size() == 0))
        fail($sformatf("%s must hold exactly one I line, first", path));
      if (entry.kind == "F" && (entry.peer < 0 || entry.peer >= TAGS))
        fail($sformatf("%s line %0d has peer %0d", path, line_number, entry.peer));
      stim.push_back(entry);
    end
    $fclose(fd);
    if (stim.size() == 0)
      fail({path, " is empty"});

    path = {case_root, "/", name, "/expect.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot open ", path});
    line_number = 0;
    status_lines = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (comment_line(line))
        continue;
      if (status_lines != 0)
        fail($sformatf("%s line %0d follows the S line", path, line_number));
      if (line[0] == "O") begin
        if ($sscanf(line, "O %d %h", out_entry.chunk, out_entry.flit) != 2)
          fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        expect_lines.push_back(out_entry);
      end else if (line[0] == "S") begin
        if ($sscanf(line, "S %h %h", status_value, parity_value) != 2)
          fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        expect_status = status_value[7:0];
        expect_parity = parity_value[15:0];
        status_lines++;
      end else begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      end
    end
    $fclose(fd);
    if (status_lines != 1)
      fail({path, " must end with one S line"});

    $display("case %s: %0d stimulus lines, %0d output flits", name, stim.size(), expect_lines.size());
  endtask

  // =========================================================================
  // Register ring master
  // =========================================================================

  typedef struct {
    bit         valid;
    logic [7:0] data;
  } ring_byte_t;

  typedef struct {
    longint     cycle;
    logic [7:0] data;
  } ring_seen_t;

  ring_byte_t ring_send[$];
  ring_seen_t ring_sent[$];
  ring_seen_t ring_returned[$];
  longint     ring_cycle     = 0;
  int         ring_low_edges = 0;
  bit         ring_reset_done = 1'b0;

  // Every byte is driven on one edge and arrives at the next, so the byte's
  // arrival cycle is recorded one ahead of the edge that drives it. The node
  // drives a returned byte on the second edge after its arrival, so this
  // master samples it on the third (RING_RETURN).
  ring_byte_t ring_next;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges >= 4)
      ring_reset_done = 1'b1;
    if (ring_low_edges >= 4 && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during the ring reset");
    if (ring_out_valid === 1'b1 && ring_reset_done)
      ring_returned.push_back('{ring_cycle, ring_out_data});
    if (ring_send.size() != 0) begin
      ring_next = ring_send.pop_front();
      ring_in_valid <= ring_next.valid;
      ring_in_data  <= ring_next.valid ? ring_next.data : 8'h00;
      if (ring_next.valid)
        ring_sent.push_back('{ring_cycle + 1, ring_next.data});
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'h00;
    end
  end

  task automatic ring_tick(input int count = 1);
    repeat (count) begin
      @(posedge ring_clk);
      #0.2;
    end
  endtask

  // frames of the next transfer
  bit         frame_write[$];
  logic [6:0] frame_address[$];
  logic [7:0] frame_data[$];
  logic [7:0] frame_read[$];

  function automatic void frame_add(input bit write, input logic [6:0] address, input logic [7:0] data);
    frame_write.push_back(write);
    frame_address.push_back(address);
    frame_data.push_back(data);
  endfunction

  function automatic bit register_exists(input logic [6:0] address);
    return address <= REG_APPLY_HI || (address >= REG_PARITY_LO && address <= REG_STATUS);
  endfunction

  function automatic bit register_error(input bit write, input logic [6:0] address);
    if (!register_exists(address))
      return 1'b1;
    return write && (address == REG_ID || address == REG_APPLY_LO || address == REG_APPLY_HI);
  endfunction

  function automatic void ring_check_quiet(input string where);
    if (ring_returned.size() != 0)
      fail($sformatf("%s: the ring returned %0d bytes that no frame asked for (first %02h)",
                     where, ring_returned.size(), ring_returned[0].data));
  endfunction

  // Sends the queued frames back to back and checks every returned byte.
  task automatic ring_transfer_body();
    int     count = frame_address.size();
    longint deadline;

    ring_check_quiet("before a frame");
    ring_sent.delete();
    frame_read.delete();
    for (int i = 0; i < count; i++) begin
      ring_send.push_back('{1'b1, {frame_write[i], frame_address[i]}});
      ring_send.push_back('{1'b1, frame_data[i]});
      ring_send.push_back('{1'b1, 8'h00});
    end
    deadline = ring_cycle + 3 * count + RING_RETURN + 8;
    while (ring_returned.size() < 3 * count) begin
      ring_tick();
      if (ring_cycle > deadline)
        fail($sformatf("ring returned %0d of %0d bytes (first frame address %02h)",
                       ring_returned.size(), 3 * count, frame_address[0]));
    end

    for (int j = 0; j < 3 * count; j++)
      if (ring_returned[j].cycle != ring_sent[j].cycle + RING_RETURN)
        fail($sformatf("ring byte %02h arrived in cycle %0d and returned in cycle %0d",
                       ring_sent[j].data, ring_sent[j].cycle, ring_returned[j].cycle));

    for (int i = 0; i < count; i++) begin
      logic [7:0] address_byte = ring_returned[3 * i].data;
      logic [7:0] data_byte    = ring_returned[3 * i + 1].data;
      logic [7:0] status_byte  = ring_returned[3 * i + 2].data;
      bit         error        = register_error(frame_write[i], frame_address[i]);
      string      what = $sformatf("%s of %02h", frame_write[i] ? "write" : "read", frame_address[i]);

      if (address_byte !== {frame_write[i], frame_address[i]})
        fail($sformatf("%s returned address byte %02h", what, address_byte));
      if (status_byte !== {6'b0, error, 1'b1})
        fail($sformatf("%s returned status %02h, expected %02h", what, status_byte, {6'b0, error, 1'b1}));
      if (frame_write[i] && data_byte !== frame_data[i])
        fail($sformatf("%s returned data %02h, sent %02h", what, data_byte, frame_data[i]));
      if (!frame_write[i] && !register_exists(frame_address[i]) && data_byte !== 8'h00)
        fail($sformatf("%s of an unimplemented address returned %02h", what, data_byte));
      frame_read.push_back(data_byte);
    end

    ring_returned.delete();
    ring_sent.delete();
    frame_write.delete();
    frame_address.delete();
    frame_data.delete();
  endtask

  // Every task that waits is inlined at each call by the simulator, so each
  // long task runs in a process of its own and its callers only hand over.
  // This keeps the compiled bench small.
  bit ring_busy = 1'b0;

  initial forever begin
    wait (ring_busy);
    ring_transfer_body();
    ring_busy = 1'b0;
  end

  task automatic ring_transfer();
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    frame_add(1'b1, address, data);
    ring_transfer();
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] data);
    frame_add(1'b0, address, 8'h00);
    ring_transfer();
    data = frame_read[0];
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [7:0] value, input string where);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %02h, expected %02h", where, address, data, value));
  endtask

  // Bytes already on their way must not come back.
  task automatic ring_expect_dropped(input string where);
    ring_tick(3 + RING_RETURN + 8);
    ring_check_quiet(where);
    ring_sent.delete();
  endtask

  // =========================================================================
  // Commit
  // =========================================================================

  logic [7:0] poll_result;
  bit         poll_busy = 1'b0;

  initial forever begin
    wait (poll_busy);
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(REG_COMMIT, poll_result);
      if (poll_result[0] === 1'b0)
        break;
    end
    if (poll_result[0] !== 1'b0)
      fail("COMMIT bit 0 stays set, the commit never lands");
    poll_busy = 1'b0;
  end

  task automatic commit_poll(output logic [7:0] commit_value);
    poll_busy = 1'b1;
    wait (!poll_busy);
    commit_value = poll_result;
  endtask

  task automatic read_apply(output int apply);
    logic [7:0] low;
    logic [7:0] high;
    frame_add(1'b0, REG_APPLY_LO, 8'h00);
    frame_add(1'b0, REG_APPLY_HI, 8'h00);
    ring_transfer();
    low  = frame_read[0];
    high = frame_read[1];
    if (high[7:2] !== 6'b0)
      fail($sformatf("APPLY_HI reads %02h, reserved bits set", high));
    apply = {high[1:0], low};
  endtask

  int         commit_argument[5];
  int         commit_apply;
  logic [7:0] commit_result;
  bit         commit_busy = 1'b0;

  task automatic commit_body();
    int k           = commit_argument[0];
    int chunk_log2  = commit_argument[1];
    int mask        = commit_argument[2];
    int inject      = commit_argument[3];
    int inject_peer = commit_argument[4];
    frame_add(1'b1, REG_K_LO, k[7:0]);
    frame_add(1'b1, REG_K_HI, 8'(k >> 8));
    frame_add(1'b1, REG_CHUNK, chunk_log2[7:0]);
    frame_add(1'b1, REG_MASK_LO, mask[7:0]);
    frame_add(1'b1, REG_MASK_HI, 8'(mask >> 8));
    frame_add(1'b1, REG_INJECT, inject[7:0]);
    frame_add(1'b1, REG_INJECT_PEER, inject_peer[7:0]);
    frame_add(1'b1, REG_COMMIT, 8'h01);
    ring_transfer();
    commit_poll(commit_result);
    read_apply(commit_apply);
  endtask

  initial forever begin
    wait (commit_busy);
    commit_body();
    commit_busy = 1'b0;
  end

  task automatic commit_config(input int k, input int chunk_log2, input int mask,
                               input int inject, input int inject_peer,
                               output int apply, output logic [7:0] commit_value);
    commit_argument = '{k, chunk_log2, mask, inject, inject_peer};
    commit_busy = 1'b1;
    wait (!commit_busy);
    apply = commit_apply;
    commit_value = commit_result;
  endtask

  task automatic commit_expect(input int k, input int chunk_log2, input int mask,
                               input int inject, input int inject_peer, input int apply_expected);
    int         apply;
    logic [7:0] commit_value;
    commit_config(k, chunk_log2, mask, inject, inject_peer, apply, commit_value);
    if (commit_value[1] !== 1'b0)
      fail($sformatf("commit of k %0d, chunk_log2 %0d, mask %0h refused (COMMIT %02h)",
                     k, chunk_log2, mask, commit_value));
    if (apply != apply_expected)
      fail($sformatf("commit of k %0d, chunk_log2 %0d, mask %0h applies at chunk %0d, expected %0d",
                     k, chunk_log2, mask, apply, apply_expected));
  endtask

  // =========================================================================
  // Flit sender
  // =========================================================================

  queued_flit_t peer_queue[TAGS][$];
  int           queued_count       = 0;
  bit           send_enable        = 1'b0;
  bit           send_flush         = 1'b0;
  bit           send_ignore_ready  = 1'b0;
  int           ignore_peer        = -1;
  int           send_order         = ORDER_ROUND_ROBIN;
  int           send_idle_percent  = 0;
  int           send_burst_percent = 0;
  bit           force_request      = 1'b0;
  queued_flit_t force_flit;
  bit           offering           = 1'b0;
  queued_flit_t offered;
  int           last_peer          = TAGS - 1;
  int           last_other         = TAGS - 1;

  // After a peer's in_peer_ready bit is sampled low, the sender may still
  // offer a drawn number of its flits, 0 to PEER_ALLOWANCE. The plusarg
  // peer_allowance moves that limit for fault runs only, and such a run
  // never passes.
  int     allowance_limit    = PEER_ALLOWANCE;
  bit     allowance_whole    = 1'b0;
  bit     allowance_fault    = 1'b0;
  bit     allowance_required = 1'b0;
  bit     peer_open[TAGS];
  int     peer_allowance[TAGS];
  int     peer_late_flits[TAGS];
  int     peer_streak[TAGS];
  int     allowance_events   = 0;
  int     allowance_drawn[int];
  int     allowance_flits    = 0;
  int     allowance_full     = 0;
  int     allowance_streamed = 0;

  // flits of one peer accepted in consecutive cycles
  int     stream_peer        = -1;
  int     stream_length      = 0;
  longint stream_cycle       = 0;

  // accepted flits, for the rates
  int     accepted_total = 0;
  longint accepted_cycle[$];
  int     accepted_chunk[$];
  int     accepted_elements[$];
  int     accepted_max_chunk = -1;
  longint gated_cycles = 0;

  function automatic int slot_count(input logic [255:0] flit);
    return int'(flit[48]) + int'(flit[112]) + int'(flit[176]) + int'(flit[240]);
  endfunction

  function automatic bit peer_late(input int peer);
    return !send_ignore_ready && peer != ignore_peer && peer < PEERS && !peer_open[peer];
  endfunction

  function automatic bit peer_may_send(input int peer);
    return !peer_late(peer) || peer_allowance[peer] > 0;
  endfunction

  function automatic void sample_peer_ready();
    for (int p = 0; p < PEERS; p++) begin
      if (!rst_n) begin
        peer_open[p] = 1'b0;
        peer_allowance[p] = 0;
      end else if (in_peer_ready[p] === 1'b1) begin
        peer_open[p] = 1'b1;
        peer_allowance[p] = 0;
      end else if (peer_open[p] && (send_ignore_ready || p == ignore_peer)) begin
        peer_open[p] = 1'b0;
      end else if (peer_open[p]) begin
        peer_open[p] = 1'b0;
        peer_allowance[p] = allowance_whole ? allowance_limit : $urandom_range(allowance_limit);
        peer_late_flits[p] = 0;
        peer_streak[p] = stream_peer == p ? stream_length : 0;
        allowance_events++;
        if (allowance_drawn.exists(peer_allowance[p]))
          allowance_drawn[peer_allowance[p]]++;
        else
          allowance_drawn[peer_allowance[p]] = 1;
      end
    end
  endfunction

  // Flits within a peer's allowance go first, so that its buffer takes them
  // back to back behind the flits that crossed its limit.
  function automatic int pick_peer();
    int candidates[$];

    // Chunk order, ties to the lower peer. It goes ahead of the rule below
    // for late flits, which a sender need not keep.
    if (send_order == ORDER_CHUNK) begin
      int chosen = -1;
      for (int p = 0; p < TAGS; p++)
        if (peer_queue[p].size() != 0 && peer_may_send(p) &&
            (chosen < 0 || peer_queue[p][0].chunk < peer_queue[chosen][0].chunk))
          chosen = p;
      return chosen;
    end

    for (int step = 0; step < TAGS; step++) begin
      int p = (last_peer + step) % TAGS;
      if (peer_queue[p].size() != 0 && peer_late(p) && peer_allowance[p] > 0)
        return p;
    end
    if (send_burst_percent != 0 && peer_queue[last_peer].size() != 0 && peer_may_send(last_peer) &&
        $urandom_range(99) < send_burst_percent)
      return last_peer;
    for (int p = 0; p < TAGS; p++)
      if (peer_queue[p].size() != 0 && peer_may_send(p))
        candidates.push_back(p);
    if (candidates.size() == 0)
      return -1;
    case (send_order)
      ORDER_RANDOM:
        return candidates[$urandom_range(candidates.size() - 1)];
      ORDER_LEAD: begin
        // peers 1 and up run ahead, peer 0 only fills the gaps
        for (int step = 1; step <= TAGS; step++) begin
          int p = (last_peer + step) % TAGS;
          if (p != 0 && peer_queue[p].size() != 0 && peer_may_send(p))
            return p;
        end
        return 0;
      end
      ORDER_ALTERNATE: begin
        // the ignoring peer takes every other flit, the others in turn
        int other = -1;
        for (int step = 1; step <= TAGS && other < 0; step++) begin
          int p = (last_other + step) % TAGS;
          if (p != ignore_peer && peer_queue[p].size() != 0 && peer_may_send(p))
            other = p;
        end
        if (peer_queue[ignore_peer].size() != 0 && (last_peer != ignore_peer || other < 0))
          return ignore_peer;
        return other;
      end
      default: begin
        for (int step = 1; step <= TAGS; step++) begin
          int p = (last_peer + step) % TAGS;
          if (peer_queue[p].size() != 0 && peer_may_send(p))
            return p;
        end
        return -1;
      end
    endcase
  endfunction

  int send_peer;

  // accepted flits by tag
  int peer_accepted[TAGS];

  always @(posedge clk)
    if (in_valid && in_ready === 1'b1)
      peer_accepted[int'(in_flit[255:252])]++;

  always @(posedge clk) begin
    if (in_valid && in_ready === 1'b1) begin
      accepted_total++;
      accepted_cycle.push_back(cycle);
      accepted_chunk.push_back(offered.chunk);
      if (turns_watch)
        turns_accept(offered.chunk);
      accepted_elements.push_back(slot_count(offered.flit));
      if (offered.chunk > accepted_max_chunk && offered.peer < PEERS)
        accepted_max_chunk = offered.chunk;
      if (offered.peer == stream_peer && stream_cycle == cycle - 1) begin
        stream_length++;
      end else begin
        stream_peer = offered.peer;
        stream_length = 1;
      end
      stream_cycle = cycle;
      queued_count--;
      offering = 1'b0;
    end

    for (int p = 0; p < PEERS; p++)
      if (peer_queue[p].size() != 0 && in_peer_ready[p] !== 1'b1) begin
        gated_cycles++;
        break;
      end

    sample_peer_ready();

    if (send_flush) begin
      for (int p = 0; p < TAGS; p++)
        peer_queue[p].delete();
      offering = 1'b0;
      queued_count = 0;
      send_flush = 1'b0;
    end

    if (force_request) begin
      offered = force_flit;
      offering = 1'b1;
      queued_count++;
      force_request = 1'b0;
    end else if (!offering && send_enable && queued_count != 0 && rst_n &&
                 (send_idle_percent == 0 || $urandom_range(99) >= send_idle_percent)) begin
      send_peer = pick_peer();
      if (send_peer >= 0) begin
        offered = peer_queue[send_peer].pop_front();
        offering = 1'b1;
        last_peer = send_peer;
        if (send_peer != ignore_peer)
          last_other = send_peer;
        if (peer_late(send_peer)) begin
          peer_allowance[send_peer]--;
          peer_late_flits[send_peer]++;
          allowance_flits++;
          if (peer_late_flits[send_peer] == PEER_ALLOWANCE) begin
            allowance_full++;
            if (peer_streak[send_peer] >= STREAM_BEFORE_FALL)
              allowance_streamed++;
          end
        end
      end
    end

    in_valid <= offering;
    in_flit  <= offering ? offered.flit : '0;
  end

  function automatic void queue_flit(input int peer, input int chunk, input logic [255:0] flit);
    peer_queue[peer].push_back('{flit, peer, chunk});
    queued_count++;
  endfunction

  function automatic void allowance_report();
    string text = "";
    for (int n = 0; n <= allowance_limit; n++)
      text = {text, $sformatf(" %0d", allowance_drawn.exists(n) ? allowance_drawn[n] : 0)};
    $display("allowance: in_peer_ready fell %0d times, drawn 0 to %0d:%s", allowance_events,
             allowance_limit, text);
    $display("allowance: %0d flits offered after the fall, all %0d used %0d times", allowance_flits,
             PEER_ALLOWANCE, allowance_full);
    $display("allowance: %0d of those followed %0d or more flits of the peer back to back",
             allowance_streamed, STREAM_BEFORE_FALL);
    if (allowance_required && allowance_full == 0)
      fail($sformatf("the sender never offered %0d flits of a peer after its in_peer_ready fell",
                     PEER_ALLOWANCE));
  endfunction

  function automatic void clear_accepted();
    accepted_total = 0;
    accepted_cycle.delete();
    accepted_chunk.delete();
    accepted_elements.delete();
    accepted_max_chunk = -1;
    gated_cycles = 0;
  endfunction

  // Waits until every queued flit is accepted, or until stop_at flits of
  // the case have been accepted.
  int wait_stop_at;
  bit wait_stopped;
  bit wait_busy = 1'b0;

  task automatic wait_input_body();
    int     stop_at    = wait_stop_at;
    int     last_total = accepted_total;
    longint last_move  = cycle;
    wait_stopped = 1'b0;
    while (queued_count != 0) begin
      if (stop_at >= 0 && accepted_total >= stop_at) begin
        wait_stopped = 1'b1;
        return;
      end
      @(posedge clk);
      #0.3;
      if (accepted_total != last_total) begin
        last_total = accepted_total;
        last_move = cycle;
      end else if (cycle - last_move > 20000) begin
        fail($sformatf("input stalled with %0d flits waiting (in_ready %b, in_peer_ready %b)",
                       queued_count, in_ready, in_peer_ready));
      end
    end
  endtask

  initial forever begin
    wait (wait_busy);
    wait_input_body();
    wait_busy = 1'b0;
  end

  task automatic wait_input(input int stop_at, output bit stopped);
    wait_stop_at = stop_at;
    wait_busy = 1'b1;
    wait (!wait_busy);
    stopped = wait_stopped;
  endtask

  // =========================================================================
  // Flit receiver
  // =========================================================================

  out_line_t    expect_queue[$];
  logic [255:0] received[$];
  longint       received_cycle[$];
  bit           hold_unexpected = 1'b0;
  int           compared_total  = 0;
  int           compared_case   = 0;
  int           ready_percent   = 100;
  int           ready_low_left  = 0;
  bit           stall_seen      = 1'b0;
  logic [255:0] stall_flit;
  bit           hold_output     = 1'b0;
  int           input_stalls    = 0;
  bit           flood           = 1'b0;
  int           flood_peer      = -1;
  int           flooded_peers   = 0;

  // compared flits, for the output rate
  longint       compared_cycle[$];
  int           compared_chunk[$];
  logic [255:0] output_log[$];

  function automatic string slot_text(input logic [255:0] flit);
    string text = $sformatf("tag %0d", flit[255:252]);
    for (int i = 0; i < 4; i++)
      text = {text, $sformatf(" | lane %0d last %b valid %b index %08h value %04h", i,
                              flit[64*i+49], flit[64*i+48], flit[64*i+16 +: 32], flit[64*i +: 16])};
    return text;
  endfunction

  function automatic void compare_outputs();
    while (received.size() != 0) begin
      if (expect_queue.size() == 0) begin
        if (hold_unexpected)
          return;
        fail($sformatf("%s: unexpected output flit %064h (%s)", case_name, received[0], slot_text(received[0])));
      end
      if (received[0] !== expect_queue[0].flit) begin
        $display("%s: output flit %0d of the case (chunk %0d) differs", case_name, compared_case,
                 expect_queue[0].chunk);
        $display("  expected %064h", expect_queue[0].flit);
        $display("           %s", slot_text(expect_queue[0].flit));
        $display("  received %064h", received[0]);
        $display("           %s", slot_text(received[0]));
        fail($sformatf("%s: output flit %0d mismatch", case_name, compared_case));
      end
      compared_cycle.push_back(received_cycle[0]);
      compared_chunk.push_back(expect_queue[0].chunk);
      output_log.push_back(received[0]);
      received.pop_front();
      received_cycle.pop_front();
      expect_queue.pop_front();
      compared_total++;
      compared_case++;
    end
  endfunction

  // nothing is judged before the core reset has acted
  bit core_reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && core_low_edges >= 3)
      core_reset_done = 1'b1;
    if (out_valid === 1'b1 && out_ready && core_reset_done) begin
      received.push_back(out_flit);
      received_cycle.push_back(cycle);
      compare_outputs();
    end

    if (stall_seen && rst_n && (out_valid !== 1'b1 || out_flit !== stall_flit))
      fail("out_valid or out_flit changed while out_ready was low");
    stall_seen = out_valid === 1'b1 && !out_ready;
    stall_flit = out_flit;

    if (!core_reset_done || hold_output) begin
      out_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      out_ready <= 1'b1;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      out_ready <= 1'b0;
    end else if ($urandom_range(999) < 4) begin
      ready_low_left = $urandom_range(255, 16);
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) < ready_percent;
    end
  end

  function automatic void expect_from_case(input int chunk_from, input int chunk_to);
    foreach (expect_lines[i])
      if (expect_lines[i].chunk >= chunk_from && expect_lines[i].chunk < chunk_to)
        expect_queue.push_back(expect_lines[i]);
  endfunction

  function automatic void clear_outputs();
    expect_queue.delete();
    received.delete();
    received_cycle.delete();
    compared_cycle.delete();
    compared_chunk.delete();
    output_log.delete();
    compared_case = 0;
  endfunction

  // =========================================================================
  // Port rules around resets
  // =========================================================================


  // in_ready may fall only when a sender ignores in_peer_ready, which this
  // bench does only before in_ready first rises after a reset and in the
  // two floods of the lead run. Flits within the allowance obey it.
  always @(posedge clk) begin
    core_low_edges  = rst_n ? 0 : core_low_edges + 1;
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    if (core_low_edges >= 4) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not low during the core reset");
      if (in_peer_ready !== '0)
        fail("in_peer_ready is not low during the core reset");
      if (out_valid !== 1'b0)
        fail("out_valid is not low during the core reset");
    end
    if (core_high_edges == 1 && (in_ready !== 1'b0 || in_peer_ready !== '0))
      fail("in_ready or in_peer_ready is high in the first cycle after the core reset");
    if (!rst_n)
      in_ready_seen = 1'b0;
    else if (in_ready === 1'b1)
      in_ready_seen = 1'b1;
    else if (in_ready_seen && !send_ignore_ready && ignore_peer < 0)
      fail($sformatf("in_ready fell although the sender keeps within %0d flits of in_peer_ready",
                     allowance_limit));
  end

  // In a flood the output is held from the first flit of each peer, and
  // released once a flit has waited 200 cycles.
  always @(posedge clk) begin
    if (flood && in_valid && in_ready === 1'b1 && int'(in_flit[255:252]) != flood_peer) begin
      flood_peer = int'(in_flit[255:252]);
      hold_output = 1'b1;
      input_stalls = 0;
    end
    if (flood && hold_output && in_ready_seen && in_valid && in_ready === 1'b0) begin
      input_stalls++;
      if (input_stalls >= 200) begin
        hold_output = 1'b0;
        flooded_peers++;
      end
    end
  end

  // In the one-lane flood only the ignoring peer's buffer in its lane can
  // run short of room, because its flits carry nothing else but one end
  // a chunk. A stall of that lane alone is a cycle in which a flit waits
  // with in_ready low and in_peer_ready low for that peer only. The words
  // that the other lanes take between the peer's bit falling and the first
  // such stall are counted. The output is held until the stall has lasted
  // ALONE_STALL_CYCLES.
  localparam logic [PEERS-1:0] ALONE_READY = ~(PEERS'(1) << ALONE_PEER);

  bit alone_flood  = 1'b0;
  int alone_stalls = 0;
  int alone_words  = 0;

  always @(posedge clk) begin
    if (alone_flood && rst_n && in_ready_seen && in_valid) begin
      if (in_ready === 1'b0 && in_peer_ready === ALONE_READY)
        alone_stalls++;
      if (in_ready === 1'b1 && in_peer_ready[ALONE_PEER] === 1'b0 && alone_stalls == 0)
        for (int lane = 0; lane < 4; lane++)
          if (lane != ALONE_LANE && (in_flit[64*lane+48] || in_flit[64*lane+49]))
            alone_words++;
      if (alone_stalls >= ALONE_STALL_CYCLES)
        hold_output = 1'b0;
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================

  function automatic real core_reset_length();
    real length = CORE_RESET_CYCLES * clk_period;
    return length > CORE_RESET_NS ? length : CORE_RESET_NS;
  endfunction

  // Pulses the chosen resets at their minimum length. With the ring reset,
  // a read frame arrives inside the reset and a write of K_LO right behind
  // it, in the first ring_clk cycle after the reset, and neither may return.
  // The read starts on the second edge of the reset because the node sees
  // the pin only through its synchronizer. With first_flit, that flit is
  // offered in the first clk cycle after rst_n rises. Without probe the
  // pins fall at the next clk cycle and no frame is added, for runs that
  // have frames of their own on the ring.
  bit           reset_core;
  bit           reset_ring;
  bit           reset_first_flit;
  bit           reset_probe;
  queued_flit_t reset_flit;
  bit           reset_busy = 1'b0;
  real          reset_fall_time;

  task automatic pulse_reset_body();
    bit           core       = reset_core;
    bit           ring       = reset_ring;
    bit           first_flit = reset_first_flit;
    bit           probe      = reset_probe;
    queued_flit_t flit       = reset_flit;
    real          fall_time;
    real rise_time;

    if (ring && probe) begin
      ring_check_quiet("before the ring reset");
      ring_tick();
      ring_send.push_back('{1'b0, 8'h00});
      ring_send.push_back('{1'b1, {1'b0, REG_ID}});
      ring_send.push_back('{1'b1, 8'h00});
      ring_send.push_back('{1'b1, 8'h00});
      ring_send.push_back('{1'b1, {1'b1, REG_K_LO}});
      ring_send.push_back('{1'b1, 8'h5A});
      ring_send.push_back('{1'b1, 8'h00});
      ring_tick();
    end else begin
      @(posedge clk);
      #0.3;
    end

    fall_time = $realtime;
    rise_time = fall_time + core_reset_length();
    reset_fall_time = fall_time;
    if (core) begin
      rst_n = 1'b0;
      send_enable = 1'b0;
      send_flush = 1'b1;
    end
    if (ring)
      ring_rst_n = 1'b0;

    fork
      if (core) begin
        #(core_reset_length());
        rst_n = 1'b1;
      end
      if (ring) begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
      // flits of the third cycle and earlier still belong to the old chunks
      if (core) begin
        repeat (3) @(posedge clk);
        #0.3;
        clear_outputs();
      end
      if (core && first_flit) begin
        forever begin
          @(posedge clk);
          #0.3;
          if ($realtime - 0.3 + clk_period < rise_time && $realtime - 0.3 + 2.0 * clk_period >= rise_time) begin
            force_flit = flit;
            force_request = 1'b1;
            break;
          end
        end
      end
    join

    if (ring && probe)
      ring_expect_dropped("frames during and right after the ring reset");
  endtask

  initial forever begin
    wait (reset_busy);
    pulse_reset_body();
    reset_busy = 1'b0;
  end

  task automatic pulse_reset(input bit core, input bit ring, input bit first_flit,
                             input queued_flit_t flit, input bit probe = 1'b1);
    reset_core = core;
    reset_ring = ring;
    reset_first_flit = first_flit;
    reset_probe = probe;
    reset_flit = flit;
    reset_busy = 1'b1;
    wait (!reset_busy);
  endtask

  task automatic wait_in_ready(input string where);
    longint start = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail({"in_ready does not rise after ", where});
    end
  endtask

  // =========================================================================
  // Case runs
  // =========================================================================

  // Resets both domains, commits the case's I line and loads its output.
  // A case that the bench builds is already in stim.
  string start_name;
  bit    start_built = 1'b0;
  bit    start_busy  = 1'b0;

  task automatic start_case_body();
    if (start_built)
      case_name = start_name;
    else
      load_case(start_name);
    clear_accepted();
    clear_outputs();
    pulse_reset(1'b1, 1'b1, 1'b0, '{default: 0, flit: '0});
    ring_tick(4);
    wait_in_ready("both resets");
    commit_expect(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, 0);
    expect_from_case(0, 1024);
    send_enable = 1'b1;
  endtask

  initial forever begin
    wait (start_busy);
    start_case_body();
    start_busy = 1'b0;
  end

  task automatic start_case(input string name, input bit built = 1'b0);
    start_name = name;
    start_built = built;
    start_busy = 1'b1;
    wait (!start_busy);
  endtask

  // Plays the stimulus from line first_line on, the flits of chunks below
  // chunk_limit only. Returns early once stop_at flits are accepted.
  int drive_argument[3];
  int drive_end = -1;
  bit drive_pause_waits = 1'b1;
  bit drive_stopped;
  bit drive_busy = 1'b0;

  // With drive_end set, the lines from drive_end on are left out. Without
  // drive_pause_waits a P line starts its count at once, while the flits
  // before it may still wait.
  task automatic drive_case_body();
    int first_line  = drive_argument[0];
    int chunk_limit = drive_argument[1];
    int stop_at     = drive_argument[2];
    int end_line    = drive_end >= 0 ? drive_end : stim.size();
    bit stopped     = 1'b0;
    drive_stopped = 1'b0;
    for (int i = first_line; i <= end_line; i++) begin
      if (i < end_line && stim[i].kind == "F") begin
        if (chunk_limit < 0 || stim[i].chunk < chunk_limit)
          queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
        continue;
      end

      if (i == end_line || stim[i].kind != "P" || drive_pause_waits) begin
        wait_input(stop_at, stopped);
        drive_stopped = stopped;
        if (stopped || i == end_line)
          return;
      end

      if (stim[i].kind == "C") begin
        if (chunk_limit >= 0)
          return;
        commit_expect(stim[i].k, stim[i].chunk_log2, stim[i].mask,
                      stim[i].inject, stim[i].inject_peer, stim[i].apply);
      end else if (stim[i].kind == "P") begin
        repeat (stim[i].cycles) @(posedge clk);
        #0.3;
      end
    end
  endtask

  initial forever begin
    wait (drive_busy);
    drive_case_body();
    drive_busy = 1'b0;
  end

  task automatic drive_case(input int first_line, input int chunk_limit, input int stop_at,
                            output bit stopped);
    drive_argument = '{first_line, chunk_limit, stop_at};
    drive_busy = 1'b1;
    wait (!drive_busy);
    stopped = drive_stopped;
  endtask

  task automatic drain_outputs_body();
    int     last_count = compared_total;
    longint last_move  = cycle;
    while (expect_queue.size() != 0) begin
      @(posedge clk);
      #0.3;
      if (compared_total != last_count) begin
        last_count = compared_total;
        last_move = cycle;
      end else if (cycle - last_move > 20000) begin
        fail($sformatf("%s: %0d output flits missing, next of chunk %0d", case_name,
                       expect_queue.size(), expect_queue[0].chunk));
      end
    end
    repeat (300) @(posedge clk);
    #0.3;
    compare_outputs();
    if (received.size() != 0)
      fail($sformatf("%s: %0d output flits beyond the expected ones", case_name, received.size()));
  endtask

  bit drain_busy = 1'b0;

  initial forever begin
    wait (drain_busy);
    drain_outputs_body();
    drain_busy = 1'b0;
  end

  task automatic drain_outputs();
    drain_busy = 1'b1;
    wait (!drain_busy);
  endtask

  task automatic check_status(input logic [7:0] status, input logic [15:0] parity, input string where);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] value;
    frame_add(1'b0, REG_STATUS, 8'h00);
    frame_add(1'b0, REG_PARITY_LO, 8'h00);
    frame_add(1'b0, REG_PARITY_HI, 8'h00);
    ring_transfer();
    value = frame_read[0];
    low   = frame_read[1];
    high  = frame_read[2];
    if (value !== status || {high, low} !== parity)
      fail($sformatf("%s: STATUS %02h PARITY %04h, expected %02h %04h", where, value, {high, low},
                     status, parity));
  endtask

  string run_name;
  bit    run_busy = 1'b0;

  task automatic run_case_body();
    string  name = run_name;
    bit     stopped;
    longint start = cycle;
    start_case(name);
    drive_case(1, -1, -1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, name);
    $display("case %s passed: %0d output flits in %0d cycles", name, compared_case, cycle - start);
  endtask

  initial forever begin
    wait (run_busy);
    run_case_body();
    run_busy = 1'b0;
  end

  task automatic run_case(input string name);
    run_name = name;
    run_busy = 1'b1;
    wait (!run_busy);
  endtask

  // =========================================================================
  // Rates
  // =========================================================================

  // Accepted input from the first flit of chunk_from to the last flit
  // before chunk_to.
  task automatic input_rate(input int chunk_from, output real elements_per_cycle,
                            output real flits_per_cycle, input int chunk_to = 1 << 30);
    int     first = -1;
    int     last  = -1;
    longint elements = 0;
    longint span;
    foreach (accepted_chunk[i])
      if (accepted_chunk[i] >= chunk_from && accepted_chunk[i] < chunk_to) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0)
      fail($sformatf("no flit of chunk %0d was accepted", chunk_from));
    for (int i = first; i <= last; i++)
      elements += accepted_elements[i];
    span = accepted_cycle[last] - accepted_cycle[first] + 1;
    elements_per_cycle = real'(elements) / real'(span);
    flits_per_cycle = real'(last - first + 1) / real'(span);
  endtask

  // =========================================================================
  // Expected output under the reset values
  // =========================================================================

  // With k = 1024 and no index shared between peers every merged element is
  // sent unchanged, so the output follows from the input flits alone. The
  // case's own chunk size does not matter, since a lane holds 256 elements
  // under the reset values.
  function automatic void expect_all_sent(input int chunk_from, input int chunk_to);
    for (int chunk = chunk_from; chunk < chunk_to; chunk++) begin
      logic [47:0] lane_list[4][$];
      int          positions = 0;
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk && stim[i].peer < PEERS)
          for (int lane = 0; lane < 4; lane++)
            if (stim[i].flit[64*lane+48])
              lane_list[lane].push_back(stim[i].flit[64*lane +: 48]);
      for (int lane = 0; lane < 4; lane++) begin
        lane_list[lane].sort();
        for (int j = 1; j < lane_list[lane].size(); j++)
          if (lane_list[lane][j][47:16] == lane_list[lane][j-1][47:16])
            fail($sformatf("%s chunk %0d shares index %08h", case_name, chunk, lane_list[lane][j][47:16]));
        if (lane_list[lane].size() > 256)
          fail($sformatf("%s chunk %0d overflows lane %0d", case_name, chunk, lane));
        if (lane_list[lane].size() > positions)
          positions = lane_list[lane].size();
      end
      for (int j = 0; j < (positions > 0 ? positions : 1); j++) begin
        out_line_t line;
        line.chunk = chunk;
        line.flit = '0;
        line.flit[255:252] = chunk[3:0];
        for (int lane = 0; lane < 4; lane++) begin
          int length = lane_list[lane].size();
          if (length == 0 && j == 0) begin
            line.flit[64*lane+49] = 1'b1;
          end else if (j < length) begin
            logic [15:0] value = lane_list[lane][j][15:0];
            if (value[14:7] == 8'hFF && value[6:0] != 0)
              value = 16'h7FC0;
            line.flit[64*lane +: 16] = value;
            line.flit[64*lane+16 +: 32] = lane_list[lane][j][47:16];
            line.flit[64*lane+48] = 1'b1;
            line.flit[64*lane+49] = j == length - 1;
          end
        end
        expect_queue.push_back(line);
      end
    end
  endfunction

  // Under k = 0 a chunk sends only the end of each lane. The lists of the
  // case share no index, so a lane's length is its element count.
  function automatic void expect_none_sent(input int chunk);
    int           length[4];
    int           capacity;
    int           positions;
    logic [255:0] flit;

    capacity = (1 << stim[0].chunk_log2) / 4;
    positions = 1;
    for (int lane = 0; lane < 4; lane++)
      length[lane] = 0;
    foreach (stim[i])
      if (stim[i].kind == "F" && stim[i].chunk == chunk && stim[i].peer < PEERS)
        for (int lane = 0; lane < 4; lane++)
          if (stim[i].flit[64*lane+48])
            length[lane]++;
    for (int lane = 0; lane < 4; lane++) begin
      if (length[lane] > capacity)
        length[lane] = capacity;
      if (length[lane] > positions)
        positions = length[lane];
    end

    for (int j = 0; j < positions; j++) begin
      bit any = 1'b0;
      flit = '0;
      flit[255:252] = chunk[3:0];
      for (int lane = 0; lane < 4; lane++)
        if (j == (length[lane] > 0 ? length[lane] - 1 : 0)) begin
          flit[64*lane+49] = 1'b1;
          any = 1'b1;
        end
      if (any)
        expect_queue.push_back('{chunk, flit});
    end
  endfunction

  // =========================================================================
  // Runs
  // =========================================================================

  task automatic run_workload();
    real elements_per_cycle;
    real flits_per_cycle;
    run_case("workload");
    input_rate(2, elements_per_cycle, flits_per_cycle);
    $display("workload: %0d flits accepted, %0d cycles of back-pressure on a waiting peer",
             accepted_total, gated_cycles);
    $display("FIGURE input_elements_per_cycle %.3f", elements_per_cycle);
  endtask

  task automatic run_single();
    real    elements_per_cycle;
    real    flits_per_cycle;
    real    worst_output = 1.0e9;
    int     worst_chunk = -1;
    run_case("single");

    // Each peer streams alone for four chunks from its commit on, and is
    // measured from its second chunk, once the pipeline is full.
    foreach (stim[i])
      if (stim[i].kind == "I" || stim[i].kind == "C") begin
        int first = stim[i].kind == "I" ? 0 : stim[i].apply;
        input_rate(first + 1, elements_per_cycle, flits_per_cycle, first + 4);
        $display("single: %.3f input flits a cycle in chunks %0d to %0d", flits_per_cycle, first + 1, first + 3);
        if (flits_per_cycle < 0.99)
          fail($sformatf("one peer streams %.3f flits a cycle in chunks %0d to %0d, not one element a lane a cycle",
                         flits_per_cycle, first + 1, first + 3));
      end

    // An output flit's list position is the flit of the only peer that
    // carried its elements, because one peer's lists merge unchanged.
    for (int chunk = 0; chunk < 1024; chunk++) begin
      int     position_of[logic [33:0]];
      int     final_of[4];
      int     flit_number = 0;
      int     first_position = -1;
      int     last_position = -1;
      longint first_cycle = -1;
      longint last_cycle = -1;
      real    rate;
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (stim[i].flit[64*lane+48])
              position_of[{lane[1:0], stim[i].flit[64*lane+16 +: 32]}] = flit_number;
            if (stim[i].flit[64*lane+49])
              final_of[lane] = flit_number;
          end
          flit_number++;
        end
      if (flit_number == 0)
        break;
      foreach (compared_chunk[i])
        if (compared_chunk[i] == chunk) begin
          logic [255:0] flit = output_log[i];
          int           position = -1;
          for (int lane = 0; lane < 4 && position < 0; lane++)
            if (flit[64*lane+48] && position_of.exists({lane[1:0], flit[64*lane+16 +: 32]}))
              position = position_of[{lane[1:0], flit[64*lane+16 +: 32]}];
            else if (!flit[64*lane+48] && flit[64*lane+49])
              position = final_of[lane];
          if (position < 0)
            fail($sformatf("single: output flit of chunk %0d matches no input position", chunk));
          if (first_cycle < 0) begin
            first_cycle = compared_cycle[i];
            first_position = position;
          end
          last_cycle = compared_cycle[i];
          last_position = position;
        end
      if (first_cycle < 0)
        continue;
      rate = real'(last_position - first_position + 1) / real'(last_cycle - first_cycle + 1);
      $display("single: chunk %0d sends positions %0d to %0d at %.3f a cycle", chunk,
               first_position, last_position, rate);
      if (last_position - first_position >= 16 && rate < worst_output) begin
        worst_output = rate;
        worst_chunk = chunk;
      end
    end
    if (worst_chunk < 0)
      fail("single: no chunk spans 16 positions or more");
    if (worst_output < 0.99)
      fail($sformatf("single: chunk %0d leaves at %.3f positions a cycle", worst_chunk, worst_output));
  endtask

  task automatic run_short();
    real elements_per_cycle;
    real flits_per_cycle;
    int  chunk_flits = 0;
    real chunk_cycles;

    run_case("short16");
    input_rate(2, elements_per_cycle, flits_per_cycle);
    $display("short16: %.3f flits a cycle from chunk 2 on", flits_per_cycle);
    if (flits_per_cycle < 0.99)
      fail($sformatf("short16: %.3f flits a cycle, not the full rate", flits_per_cycle));

    run_case("short8");
    foreach (stim[i])
      if (stim[i].kind == "F" && stim[i].chunk == 0)
        chunk_flits++;
    input_rate(2, elements_per_cycle, flits_per_cycle);
    chunk_cycles = real'(chunk_flits) / flits_per_cycle;
    $display("short8: %0d flits a chunk, one chunk every %.2f cycles", chunk_flits, chunk_cycles);
    if (chunk_cycles > 16.25)
      fail($sformatf("short8: one chunk every %.2f cycles, slower than one every 16", chunk_cycles));

    run_case("wrap");
    run_case("wrap_masked");
    run_hold();
  endtask

  // One peer sends chunk 0 with 200 elements a lane, and the output is
  // held once the reader has passed word 60 of it. Chunks 1 and 2 follow,
  // chunk 2 with 100 elements a lane, all below the reader's word in the
  // bank half that chunk 0 still fills, so every lane writes all of chunk 2
  // while the output is held. Chunk 3 then waits for the reader, and only
  // its own words stand in the buffers, so at least 240 of its flits are
  // taken before in_peer_ready falls.
  bit hold_watch     = 1'b0;
  int hold_fall_flit = -1;
  int hold_accepted  = 0;

  always @(posedge clk) begin
    if (hold_watch && in_valid && in_ready === 1'b1 && offered.chunk == 3)
      hold_accepted++;
    if (hold_watch && hold_fall_flit < 0 && in_peer_ready[0] === 1'b0)
      hold_fall_flit = hold_accepted;
  end

  task automatic run_hold();
    bit     stopped;
    int     length[4];
    int     lists[4] = '{200, 8, 100, 256};
    longint start;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 8'h01, default: 0, flit: '0});
    for (int chunk = 0; chunk < 4; chunk++) begin
      length = '{lists[chunk], lists[chunk], lists[chunk], lists[chunk]};
      build_chunk(0, chunk, length);
    end
    start_case("hold", 1'b1);
    expect_all_sent(0, 4);

    queue_chunk(0);
    start = cycle;
    while (compared_case < 121) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail("hold: chunk 0 does not leave the output");
    end
    hold_output = 1'b1;

    hold_accepted = 0;
    hold_fall_flit = -1;
    hold_watch = 1'b1;
    queue_chunk(1);
    queue_chunk(2);
    queue_chunk(3);
    start = cycle;
    while (cycle - start < 1000 && queued_count != 0) begin
      @(posedge clk);
      #0.3;
    end
    hold_watch = 1'b0;
    if (hold_fall_flit < 0)
      $display("hold: in_peer_ready[0] stayed high through the %0d flits of chunk 3", hold_accepted);
    else
      $display("hold: in_peer_ready[0] fell after %0d flits of chunk 3", hold_fall_flit);
    if (hold_fall_flit >= 0 && hold_fall_flit < 240)
      fail($sformatf("hold: in_peer_ready[0] fell after %0d flits of chunk 3, chunk 2 was not written below the reader",
                     hold_fall_flit));

    hold_output = 1'b0;
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, "hold");
  endtask

  task automatic run_lead();
    send_order = ORDER_LEAD;
    allowance_required = 1'b1;
    run_case("lead");
    $display("lead: %0d cycles with a waiting peer held off by in_peer_ready", gated_cycles);

    // A sender that ignores in_peer_ready against a held output fills each
    // peer's buffers in turn. It is stalled with in_ready low, and loses
    // nothing.
    send_order = ORDER_ROUND_ROBIN;
    send_ignore_ready = 1'b1;
    flood = 1'b1;
    run_case("single");
    flood = 1'b0;
    send_ignore_ready = 1'b0;
    $display("lead: %0d peers stalled with full buffers", flooded_peers);
    if (flooded_peers != PEERS)
      fail($sformatf("a sender that ignores in_peer_ready was stalled on %0d peers, not %0d",
                     flooded_peers, PEERS));

    run_one_lane();
    run_far_lead();
    run_turns();
  endtask

  // -------------------------------------------------------------------------
  // One-lane flood
  // -------------------------------------------------------------------------

  function automatic logic [15:0] normal_value();
    return {1'($urandom_range(1)), 8'($urandom_range(150, 100)), 7'($urandom_range(127))};
  endfunction

  // Flits of one peer's chunk with the given list lengths. Indices step
  // through the peers, so lists of different peers interleave but never
  // meet.
  function automatic void build_chunk(input int peer, input int chunk, input int length[4]);
    int flits = 1;
    int position[4] = '{0, 0, 0, 0};
    for (int lane = 0; lane < 4; lane++)
      if (length[lane] > flits)
        flits = length[lane];
    for (int j = 0; j < flits; j++) begin
      stim_line_t entry = '{default: 0, flit: '0};
      entry.kind  = "F";
      entry.peer  = peer;
      entry.chunk = chunk;
      entry.flit[255:252] = peer[3:0];
      for (int lane = 0; lane < 4; lane++) begin
        if (length[lane] == 0 && j == 0) begin
          entry.flit[64*lane+49] = 1'b1;
        end else if (j < length[lane]) begin
          position[lane] += $urandom_range(3, 1);
          entry.flit[64*lane +: 16]     = normal_value();
          entry.flit[64*lane+16 +: 32]  = {26'(position[lane]), 4'(peer), 2'(lane)};
          entry.flit[64*lane+48]        = 1'b1;
          entry.flit[64*lane+49]        = j == length[lane] - 1;
        end
      end
      stim.push_back(entry);
    end
  endfunction

  // Peer ALONE_PEER sends elements in lane ALONE_LANE only, 256 of them in
  // each of chunks 2 and 3, and ignores in_peer_ready. The other peers
  // obey it and send lanes 0, 2 and 3 only, short lists in chunks 0 and 1
  // and up to 36 elements a lane in chunks 2 and 3. With the output held,
  // every lane stops at chunk 2 and the flooded buffer fills first, while
  // the other buffers stay far from their limit. Every peer has begun
  // chunk 2 by then, so the flooded lane drains once the output is
  // released.
  task automatic run_one_lane();
    bit stopped;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 8'hFF, default: 0, flit: '0});
    for (int chunk = 0; chunk < 4; chunk++)
      for (int peer = 0; peer < PEERS; peer++) begin
        int length[4];
        for (int lane = 0; lane < 4; lane++)
          if ((peer == ALONE_PEER) != (lane == ALONE_LANE))
            length[lane] = 0;
          else if (peer == ALONE_PEER)
            length[lane] = chunk < 2 ? $urandom_range(8, 4) : 256;
          else
            length[lane] = chunk < 2 ? $urandom_range(8, 2) : $urandom_range(36, 24);
        build_chunk(peer, chunk, length);
      end

    start_case("one_lane", 1'b1);
    expect_all_sent(0, 4);
    hold_output = 1'b1;
    alone_stalls = 0;
    alone_words = 0;
    alone_flood = 1'b1;
    ignore_peer = ALONE_PEER;
    send_order = ORDER_ALTERNATE;
    drive_case(1, -1, -1, stopped);

    // A flood that never stalled still has its output compared
    hold_output = 1'b0;
    drain_outputs();
    check_status(8'h00, 16'h0000, "one-lane flood");
    alone_flood = 1'b0;
    ignore_peer = -1;
    send_order = ORDER_ROUND_ROBIN;

    $display("lead: lane %0d stalled alone for %0d cycles under peer %0d", ALONE_LANE, alone_stalls, ALONE_PEER);
    $display("lead: other lanes took %0d words between in_peer_ready[%0d] falling and the stall", alone_words,
             ALONE_PEER);
    if (alone_stalls < ALONE_STALL_CYCLES)
      fail($sformatf("lane %0d stalled alone for %0d cycles, fewer than %0d", ALONE_LANE, alone_stalls,
                     ALONE_STALL_CYCLES));
    if (alone_words == 0)
      fail($sformatf("no word entered lanes other than %0d while peer %0d filled its buffer", ALONE_LANE,
                     ALONE_PEER));
  endtask

  // -------------------------------------------------------------------------
  // Input far ahead of the merge
  // -------------------------------------------------------------------------

  // Returns once the peer has no flit left to send, or once none of its
  // flits has been taken for FAR_QUIET cycles, which in_peer_ready must
  // then explain.
  localparam int FAR_QUIET = 500;

  task automatic wait_peer_held(input int peer, output bit held);
    int     count = peer_accepted[peer];
    longint last_move = cycle;
    held = 1'b0;
    while (peer_queue[peer].size() != 0 || (offering && offered.peer == peer)) begin
      @(posedge clk);
      #0.3;
      if (peer_accepted[peer] != count) begin
        count = peer_accepted[peer];
        last_move = cycle;
      end else if (cycle - last_move >= FAR_QUIET) begin
        if (in_peer_ready[peer] !== 1'b0)
          fail($sformatf("far_lead: peer %0d is not taken for %0d cycles with in_peer_ready %b", peer,
                         FAR_QUIET, in_peer_ready));
        held = 1'b1;
        return;
      end
    end
  endtask

  // Every list is empty, so each chunk of a peer is one flit of four
  // end-only slots. Peers 1 and 2 send chunks 0 to 5, then peer 2 waits and
  // the merge with it, while peer 1 runs on until in_peer_ready holds it.
  // The commit that adds peer 0 applies at E, and peer 0 sends FAR_CHUNKS
  // chunks from E on as far as in_peer_ready lets it, which the buffers
  // alone would let run more than 512 chunks past chunk 6. Begun must stay
  // less than FAR_WINDOW chunks ahead of chunk 6. Peers 1 and 2 then send
  // the rest, and every chunk must be merged and sent.
  localparam int FAR_CHUNKS    = 260;
  localparam int FAR_FIRST_RUN = 300;
  localparam int FAR_WINDOW    = 448;

  task automatic run_far_lead();
    int         apply;
    int         last;
    int         held_at[3];
    bit         held;
    bit         stopped;
    logic [7:0] commit_value;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 8'h06, default: 0, flit: '0});
    start_case("far_lead", 1'b1);
    for (int chunk = 0; chunk < 6; chunk++) begin
      queue_flit(1, chunk, end_only_flit(1));
      queue_flit(2, chunk, end_only_flit(2));
      expect_queue.push_back('{chunk, end_only_flit(chunk)});
    end
    wait_input(-1, stopped);

    // peer 1 alone
    peer_accepted = '{default: 0};
    for (int chunk = 6; chunk < 6 + FAR_FIRST_RUN; chunk++)
      queue_flit(1, chunk, end_only_flit(1));
    wait_peer_held(1, held);
    if (!held)
      fail($sformatf("far_lead: peer 1 sent %0d chunks past chunk 5 while peer 2 waited at chunk 6",
                     FAR_FIRST_RUN));
    held_at[1] = 5 + peer_accepted[1];

    // peer 0 joins
    commit_config(1024, 10, 8'h07, 0, 0, apply, commit_value);
    if (commit_value !== 8'h00)
      fail($sformatf("far_lead: commit adding peer 0 reads COMMIT %02h", commit_value));
    if (apply != held_at[1] + 1)
      fail($sformatf("far_lead: commit adding peer 0 applies at chunk %0d, the input had begun chunk %0d",
                     apply, held_at[1]));
    last = apply + FAR_CHUNKS - 1;
    for (int chunk = apply; chunk <= last; chunk++)
      queue_flit(0, chunk, end_only_flit(0));
    for (int chunk = 6 + FAR_FIRST_RUN; chunk <= last; chunk++)
      queue_flit(1, chunk, end_only_flit(1));
    for (int chunk = 6; chunk <= last; chunk++)
      expect_queue.push_back('{chunk, end_only_flit(chunk)});
    wait_peer_held(0, held);
    held_at[0] = apply + peer_accepted[0] - 1;
    $display("far_lead: peer 1 held after chunk %0d, peer 0 added at chunk %0d and %s after chunk %0d",
             held_at[1], apply, held ? "held" : "done", held_at[0]);
    if (held_at[0] + 1 - 6 >= FAR_WINDOW)
      fail($sformatf("far_lead: begun is %0d chunks ahead of chunk 6, whose threshold is not picked, limit %0d",
                     held_at[0] + 1 - 6, FAR_WINDOW));

    // peer 2 resumes
    for (int chunk = 6; chunk <= last; chunk++)
      queue_flit(2, chunk, end_only_flit(2));
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, "far_lead");
    $display("far_lead: chunks 0 to %0d merged and sent, %0d chunks past chunk 6 at the most", last,
             held_at[0] - 6);
  endtask

  // -------------------------------------------------------------------------
  // Peers that take turns at the window
  // -------------------------------------------------------------------------

  // A chunk that still lacks a flit cannot be picked, so begun less the
  // lowest such chunk never exceeds the design's own lead. While peer 2
  // waits, that chunk is chunk 6 and the two are equal. The lead must also
  // reach the window's threshold, or the case did not test the window.
  localparam int TURNS_THRESHOLD = 384;

  bit turns_watch = 1'b0;
  int turns_owed[1024];
  int turns_oldest;
  int turns_begun;
  int turns_lead_max;

  function automatic void turns_accept(input int chunk);
    int lead;
    turns_owed[chunk]--;
    if (chunk + 1 > turns_begun)
      turns_begun = chunk + 1;
    while (turns_oldest < 1024 && turns_owed[turns_oldest] == 0)
      turns_oldest++;
    lead = turns_begun - turns_oldest;
    if (lead > turns_lead_max)
      turns_lead_max = lead;
    if (lead >= FAR_WINDOW)
      fail($sformatf("turns: begun is %0d chunks ahead of chunk %0d, which lacks flits and is not picked, limit %0d",
                     lead, turns_oldest, FAR_WINDOW));
  endfunction

  // Peers 0 and 4 are sent in chunk order, and each uses its whole
  // allowance after every fall of in_peer_ready, so each fall of one peer's
  // bit can release the other.
  task automatic run_turns();
    bit     stopped;
    longint start = cycle;

    start_case("turns");
    turns_owed = '{default: 0};
    foreach (stim[i])
      if (stim[i].kind == "F")
        turns_owed[stim[i].chunk]++;
    turns_oldest = 0;
    turns_begun = 0;
    turns_lead_max = 0;
    turns_watch = 1'b1;

    send_order = ORDER_CHUNK;
    allowance_whole = 1'b1;
    drive_pause_waits = 1'b0;
    drive_case(1, -1, -1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, "turns");
    turns_watch = 1'b0;
    send_order = ORDER_ROUND_ROBIN;
    allowance_whole = 1'b0;
    drive_pause_waits = 1'b1;

    $display("turns: %0d chunks past chunk 6 at the most, %0d output flits in %0d cycles", turns_lead_max,
             compared_case, cycle - start);
    if (turns_lead_max < TURNS_THRESHOLD)
      fail($sformatf("turns: begun was at most %0d chunks ahead of chunk 6, below the window's %0d",
                     turns_lead_max, TURNS_THRESHOLD));
  endtask

  // A random case has too few flits per peer to fill a buffer, so the lead
  // case follows under the same sender. Its peers 1 to 7 run ahead of peer 0
  // until in_peer_ready holds them.
  task automatic run_random(input string name);
    send_order = ORDER_RANDOM;
    send_idle_percent = 15;
    ready_percent = 70;
    allowance_required = 1'b1;
    run_case(name);
    send_burst_percent = 90;
    run_case("lead");
  endtask

  task automatic run_parity();
    run_case("parity");

    // both registers clear by writing ones
    ring_write(REG_PARITY_LO, 8'hFF);
    ring_write(REG_PARITY_HI, 8'hFF);
    ring_write(REG_STATUS, 8'hFF);
    ring_tick(12);
    check_status(8'h00, 16'h0000, "after clearing PARITY and STATUS");

    run_case("inject_burst");
    run_inject_move();
    run_rearm();
    run_inject_race();
    run_race_sweep();
    run_move_sweep();
    run_pipeline_word();
    run_disarm_stream();
  endtask

  // -------------------------------------------------------------------------
  // Injection across a commit and a core reset
  // -------------------------------------------------------------------------

  task automatic wait_inject_done(input string where);
    logic [7:0] value;
    for (int poll = 0; poll < 16; poll++) begin
      ring_read(REG_STATUS, value);
      if (value[5] === 1'b1)
        return;
    end
    fail($sformatf("%s: inject_done is not set (STATUS %02h)", where, value));
  endtask

  function automatic int commit_line(input int number);
    int seen = 0;
    foreach (stim[i])
      if (stim[i].kind == "C") begin
        if (seen == number)
          return i;
        seen++;
      end
    fail($sformatf("%s has no commit %0d", case_name, number));
    return -1;
  endfunction

  // The lane 3 injection is made in chunk 1. The lane 1 one is then
  // committed while peer 3 streams lane 3 words in chunks 2 to 5, and the
  // lane that held the injection before must not take it. The commit is
  // not tied to a flit, so its apply chunk is only bounded.
  task automatic run_inject_move();
    bit         stopped;
    int         second;
    int         apply;
    logic [7:0] commit_value;

    start_case("inject_move");
    second = commit_line(1);
    drive_end = second;
    drive_case(1, -1, -1, stopped);
    drive_end = -1;
    wait_inject_done("inject_move, lane 3 injection");

    foreach (stim[i])
      if (i > second && stim[i].kind == "F" && stim[i].chunk >= 2 && stim[i].chunk < 6)
        queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
    wait_input(accepted_total + 64, stopped);
    commit_config(stim[second].k, stim[second].chunk_log2, stim[second].mask,
                  stim[second].inject, stim[second].inject_peer, apply, commit_value);
    if (commit_value[1] !== 1'b0)
      fail($sformatf("inject_move: commit during the stream refused (COMMIT %02h)", commit_value));
    if (queued_count == 0)
      fail("inject_move: the lane 3 stream ended before the commit landed");
    if (apply < 3 || apply > 6)
      fail($sformatf("inject_move: commit during chunks 2 to 5 applies at chunk %0d", apply));
    wait_input(-1, stopped);

    queue_chunk(6);
    wait_input(-1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, "inject_move");
    $display("inject_move: lane 1 injection committed in the lane 3 stream, apply chunk %0d", apply);
  endtask

  // Expected flits of one chunk under k = 1024, as expect_all_sent builds
  // them, with the first element of the given peer and lane lost to parity
  // where hit is set. The lists share no index and the dropped element is
  // never its list's last.
  function automatic void expect_chunk_without(input int chunk, input int peer[2], input int lane_hit[2],
                                               input bit hit[2], ref logic [255:0] flits[$]);
    logic [47:0] lane_list[4][$];
    bit          dropped[2] = '{1'b0, 1'b0};
    int          positions = 1;

    foreach (stim[i])
      if (stim[i].kind == "F" && stim[i].chunk == chunk)
        for (int lane = 0; lane < 4; lane++)
          if (stim[i].flit[64*lane+48]) begin
            bit keep = 1'b1;
            for (int n = 0; n < 2; n++)
              if (hit[n] && !dropped[n] && stim[i].peer == peer[n] && lane == lane_hit[n]) begin
                dropped[n] = 1'b1;
                keep = 1'b0;
              end
            if (keep)
              lane_list[lane].push_back(stim[i].flit[64*lane +: 48]);
          end
    for (int lane = 0; lane < 4; lane++) begin
      lane_list[lane].sort();
      if (lane_list[lane].size() > positions)
        positions = lane_list[lane].size();
    end
    for (int j = 0; j < positions; j++) begin
      logic [255:0] flit = '0;
      flit[255:252] = chunk[3:0];
      for (int lane = 0; lane < 4; lane++) begin
        int length = lane_list[lane].size();
        if (length == 0 && j == 0) begin
          flit[64*lane+49] = 1'b1;
        end else if (j < length) begin
          flit[64*lane +: 48]   = lane_list[lane][j];
          flit[64*lane+48]      = 1'b1;
          flit[64*lane+49]      = j == length - 1;
        end
      end
      flits.push_back(flit);
    end
  endfunction

  // A commit of a new injection while one of kind 0 is armed races it, and
  // which of the two is made, if any, is not defined. Both targets get
  // words in chunk 1, and the output and status must match one of the
  // four outcomes with nothing else lost. A commit without injection then
  // disarms whatever is left, and chunk 2 passes untouched.
  task automatic run_inject_race();
    int           peer[2] = '{2, 5};
    int           lane_hit[2] = '{1, 3};
    int           length[4];
    int           apply;
    int           outcome = -1;
    bit           stopped;
    logic [7:0]   commit_value;
    logic [255:0] flits[$];

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 8'hFF, default: 0, flit: '0});
    for (int chunk = 0; chunk < 3; chunk++)
      for (int p = 0; p < PEERS; p++) begin
        for (int lane = 0; lane < 4; lane++)
          length[lane] = $urandom_range(12, 4);
        build_chunk(p, chunk, length);
      end
    start_case("inject_race", 1'b1);
    expect_all_sent(0, 1);
    queue_chunk(0);
    wait_input(-1, stopped);
    drain_outputs();

    commit_expect(1024, 10, 8'hFF, 8'h80 | lane_hit[0], peer[0], 1);
    commit_config(1024, 10, 8'hFF, 8'h80 | lane_hit[1], peer[1], apply, commit_value);
    if (commit_value !== 8'h00 || apply != 1)
      fail($sformatf("inject_race: racing commit reads COMMIT %02h and APPLY %0d, expected 00 and 1",
                     commit_value, apply));

    hold_unexpected = 1'b1;
    queue_chunk(1);
    wait_input(-1, stopped);
    repeat (400) @(posedge clk);
    #0.3;
    for (int n = 0; n < 4 && outcome < 0; n++) begin
      bit hit[2] = '{n[0], n[1]};
      flits.delete();
      expect_chunk_without(1, peer, lane_hit, hit, flits);
      if (flits.size() == received.size()) begin
        bit same = 1'b1;
        foreach (flits[j])
          if (flits[j] !== received[j])
            same = 1'b0;
        if (same)
          outcome = n;
      end
    end
    if (outcome < 0)
      fail($sformatf("inject_race: the %0d output flits of chunk 1 match no outcome of the race", received.size()));
    compared_total += received.size();
    received.delete();
    received_cycle.delete();
    hold_unexpected = 1'b0;
    check_status(outcome == 0 ? 8'h00 : 8'h20,
                 (outcome[0] ? 16'(1 << peer[0]) : 16'h0000) | (outcome[1] ? 16'(1 << peer[1]) : 16'h0000),
                 "inject_race");
    $display("inject_race: the race hit the old target %0d and the new target %0d times", outcome[0], outcome[1]);

    commit_expect(1024, 10, 8'hFF, 0, 0, 2);
    expect_all_sent(2, 3);
    queue_chunk(2);
    wait_input(-1, stopped);
    drain_outputs();
    check_status(outcome == 0 ? 8'h00 : 8'h20,
                 (outcome[0] ? 16'(1 << peer[0]) : 16'h0000) | (outcome[1] ? 16'(1 << peer[1]) : 16'h0000),
                 "inject_race after the disarming commit");
  endtask

  // -------------------------------------------------------------------------
  // Injection commits timed against a word stream
  // -------------------------------------------------------------------------

  // Writes INJECT, INJECT_PEER and COMMIT alone, so the other shadow
  // registers keep the case's values, and waits for the acknowledge.
  task automatic commit_inject(input int inject, input int peer, input string where);
    logic [7:0] value;
    frame_add(1'b1, REG_INJECT, inject[7:0]);
    frame_add(1'b1, REG_INJECT_PEER, peer[7:0]);
    frame_add(1'b1, REG_COMMIT, 8'h01);
    ring_transfer();
    commit_poll(value);
    if (value !== 8'h00)
      fail($sformatf("%s: injection commit reads COMMIT %02h", where, value));
  endtask

  function automatic void queue_flits(input int chunk, input int first, input int count);
    int flit = 0;
    foreach (stim[i])
      if (stim[i].kind == "F" && stim[i].chunk == chunk) begin
        if (flit >= first && flit < first + count)
          queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
        flit++;
      end
  endfunction

  // Once burst_watch is set, the watcher counts the bytes that the ring
  // node samples. The address byte of the COMMIT write is the seventh byte
  // of commit_inject, and burst_offset clk cycles after it the flits of
  // burst_chunk from flit burst_first on are queued, with those of the
  // burst_chunks - 1 chunks after it.
  bit burst_watch  = 1'b0;
  int burst_offset = 0;
  int burst_chunk  = 0;
  int burst_first  = 0;
  int burst_chunks = 1;

  initial forever begin
    int bytes;
    wait (burst_watch);
    bytes = 0;
    while (bytes < 7) begin
      @(posedge ring_clk);
      if (ring_in_valid)
        bytes++;
    end
    repeat (burst_offset) @(posedge clk);
    #0.3;
    queue_flits(burst_chunk, burst_first, 1 << 30);
    for (int chunk = burst_chunk + 1; chunk < burst_chunk + burst_chunks; chunk++)
      queue_flits(chunk, 0, 1 << 30);
    burst_chunks = 1;
    burst_watch = 1'b0;
  end

  task automatic commit_with_burst(input int inject, input int peer, input int chunk, input int first,
                                   input int offset, input string where);
    burst_chunk  = chunk;
    burst_first  = first;
    burst_offset = offset;
    burst_watch  = 1'b1;
    commit_inject(inject, peer, where);
    if (burst_watch)
      fail($sformatf("%s: the stream was not released before the commit landed", where));
  endtask

  // Expected flits of one chunk under k = 1024, with the element at
  // position drop[lane] of each lane's list lost to parity (-1 for none).
  // A lost final element leaves its last flag on the element before.
  function automatic void expect_chunk_dropping(input int chunk, input int drop[4], ref logic [255:0] flits[$]);
    logic [47:0] lane_list[4][$];
    int          seen[4] = '{0, 0, 0, 0};
    int          positions = 1;

    foreach (stim[i])
      if (stim[i].kind == "F" && stim[i].chunk == chunk)
        for (int lane = 0; lane < 4; lane++)
          if (stim[i].flit[64*lane+48]) begin
            if (seen[lane] != drop[lane])
              lane_list[lane].push_back(stim[i].flit[64*lane +: 48]);
            seen[lane]++;
          end
    for (int lane = 0; lane < 4; lane++) begin
      lane_list[lane].sort();
      if (lane_list[lane].size() > positions)
        positions = lane_list[lane].size();
    end
    flits.delete();
    for (int j = 0; j < positions; j++) begin
      logic [255:0] flit = '0;
      flit[255:252] = chunk[3:0];
      for (int lane = 0; lane < 4; lane++) begin
        int length = lane_list[lane].size();
        if (length == 0 && j == 0) begin
          flit[64*lane+49] = 1'b1;
        end else if (j < length) begin
          flit[64*lane +: 48] = lane_list[lane][j];
          flit[64*lane+48]    = 1'b1;
          flit[64*lane+49]    = j == length - 1;
        end
      end
      flits.push_back(flit);
    end
  endfunction

  // Finds the element of each lane that the received flits of one chunk
  // lack, -1 where none is missing, and checks the whole chunk against it.
  // The chunk's flits are taken from the front of received.
  function automatic void find_lost(input int chunk, output int lost[4], input string where);
    logic [47:0]  sent[$];
    logic [47:0]  got[$];
    logic [255:0] flits[$];
    int           count = 0;

    while (count < received.size() && received[count][255:252] == chunk[3:0])
      count++;
    for (int lane = 0; lane < 4; lane++) begin
      sent.delete();
      got.delete();
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk && stim[i].flit[64*lane+48])
          sent.push_back(stim[i].flit[64*lane +: 48]);
      for (int j = 0; j < count; j++)
        if (received[j][64*lane+48])
          got.push_back(received[j][64*lane +: 48]);
      lost[lane] = -1;
      if (got.size() == sent.size() - 1) begin
        lost[lane] = sent.size() - 1;
        foreach (got[j])
          if (got[j] !== sent[j]) begin
            lost[lane] = j;
            break;
          end
      end else if (got.size() != sent.size()) begin
        fail($sformatf("%s: chunk %0d lane %0d holds %0d of %0d elements", where, chunk, lane,
                       got.size(), sent.size()));
        return;
      end
    end

    expect_chunk_dropping(chunk, lost, flits);
    if (flits.size() != count) begin
      fail($sformatf("%s: chunk %0d has %0d output flits, expected %0d", where, chunk, count, flits.size()));
      return;
    end
    foreach (flits[j])
      if (received[j] !== flits[j]) begin
        $display("%s: output flit %0d of chunk %0d differs", where, j, chunk);
        $display("  expected %064h", flits[j]);
        $display("  received %064h", received[j]);
        fail($sformatf("%s: chunk %0d output flit %0d mismatch", where, chunk, j));
        return;
      end
    repeat (count) begin
      received.pop_front();
      received_cycle.pop_front();
    end
    compared_total += count;
  endfunction

  task automatic wait_received(input int count, input string where);
    longint start = cycle;
    while (received.size() < count) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail($sformatf("%s: %0d of %0d output flits arrived", where, received.size(), count));
    end
    repeat (60) @(posedge clk);
    #0.3;
  endtask

  task automatic clear_injection_status();
    frame_add(1'b1, REG_PARITY_LO, 8'hFF);
    frame_add(1'b1, REG_STATUS, 8'hFF);
    ring_transfer();
  endtask

  // The race of a commit with an armed injection, with traffic. Peer 2
  // alone sends, and every flit carries words in lanes 1 and 3, which the
  // lanes write in the same cycle. An injection armed on lane 1 waits for
  // the chunk, and the commit of one on lane 3 releases the chunk
  // RACE_OFFSETS clk cycles after its COMMIT byte, so the first lane 1
  // word moves across the cycle in which the commit is taken. The old
  // injection can only hit that first word and the new one any lane 3
  // word, and nothing else may be lost. A new hit at lane 3 word j came j
  // cycles after the old hit, and the arming follows the take by four, so
  // j of RACE_BOTH_WORDS or less means the commit was taken while the old
  // one was still armed. The sweep must reach both made so.
  localparam int RACE_PEER       = 2;
  localparam int RACE_STEPS      = 5;
  localparam int RACE_OFFSETS[RACE_STEPS] = '{26, 30, 32, 33, 36};
  localparam int RACE_BOTH_WORDS = 4;

  task automatic run_race_sweep();
    int    length[4] = '{16, 12, 0, 12};
    int    lost[4];
    int    both = 0;
    int    new_only = 0;
    string outcome;
    string where;
    bit    stopped;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 1 << RACE_PEER, default: 0, flit: '0});
    for (int chunk = 0; chunk < RACE_STEPS; chunk++)
      build_chunk(RACE_PEER, chunk, length);
    start_case("race_sweep", 1'b1);
    hold_unexpected = 1'b1;

    for (int step = 0; step < RACE_STEPS; step++) begin
      where = $sformatf("race_sweep offset %0d", RACE_OFFSETS[step]);
      commit_inject(8'h80 | 1, RACE_PEER, where);
      commit_with_burst(8'h80 | 3, RACE_PEER, step, 0, RACE_OFFSETS[step], where);
      wait_input(-1, stopped);
      wait_received(length[0], where);
      find_lost(step, lost, where);
      if (received.size() != 0)
        fail($sformatf("%s: %0d output flits beyond the chunk", where, received.size()));
      if (lost[0] >= 0 || lost[2] >= 0 || lost[1] > 0)
        fail($sformatf("%s: lost lane 0 %0d, lane 1 %0d, lane 2 %0d, no outcome of the race", where,
                       lost[0], lost[1], lost[2]));
      outcome = lost[1] == 0 ? (lost[3] >= 0 ? "both made" : "old made") : (lost[3] >= 0 ? "new made" : "neither made");
      check_status(lost[1] == 0 || lost[3] >= 0 ? 8'h20 : 8'h00,
                   lost[1] == 0 || lost[3] >= 0 ? 16'(1 << RACE_PEER) : 16'h0000, where);
      $display("race_sweep: offset %2d, %s, new hit on lane 3 word %0d", RACE_OFFSETS[step], outcome, lost[3]);
      if (lost[1] == 0 && lost[3] >= 0 && lost[3] <= RACE_BOTH_WORDS)
        both++;
      if (lost[1] < 0 && lost[3] >= 0)
        new_only++;
      clear_injection_status();
    end

    hold_unexpected = 1'b0;
    if (both == 0)
      fail($sformatf("race_sweep: no step made both injections with the new hit within %0d words",
                     RACE_BOTH_WORDS));
    $display("race_sweep: both made in %0d steps, the new one alone in %0d", both, new_only);
  endtask

  // An injection moved to another lane, at several alignments. Peer 3
  // alone sends. In each chunk the first flit carries the word that a lane
  // 3 injection hits, and the commit of a lane 1 injection then releases
  // the rest at MOVE_OFFSETS clk cycles after its COMMIT byte. Every flit
  // carries words in lanes 1 and 3, so the lane 1 word that is hit marks
  // where in the stream the commit landed. Lane 3 must lose only its first
  // word, and each step must land inside the stream, at a distinct word.
  localparam int MOVE_PEER  = 3;
  localparam int MOVE_STEPS = 4;
  localparam int MOVE_OFFSETS[MOVE_STEPS] = '{26, 28, 30, 32};

  task automatic run_move_sweep();
    int length[4] = '{20, 16, 0, 16};
    int lost[4];
    int landed[int];
    bit stopped;
    string where;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 1 << MOVE_PEER, default: 0, flit: '0});
    for (int chunk = 0; chunk < MOVE_STEPS; chunk++)
      build_chunk(MOVE_PEER, chunk, length);
    start_case("move_sweep", 1'b1);
    hold_unexpected = 1'b1;

    for (int step = 0; step < MOVE_STEPS; step++) begin
      where = $sformatf("move_sweep offset %0d", MOVE_OFFSETS[step]);
      commit_inject(8'h80 | 3, MOVE_PEER, where);
      queue_flits(step, 0, 1);
      wait_input(-1, stopped);
      wait_inject_done(where);
      commit_with_burst(8'h80 | 1, MOVE_PEER, step, 1, MOVE_OFFSETS[step], where);
      wait_input(-1, stopped);
      wait_received(length[0], where);
      find_lost(step, lost, where);
      if (lost[3] != 0)
        fail($sformatf("%s: lane 3 lost word %0d, only its first word may be hit", where, lost[3]));
      if (lost[0] >= 0 || lost[2] >= 0)
        fail($sformatf("%s: lane 0 lost word %0d and lane 2 word %0d", where, lost[0], lost[2]));
      if (lost[1] < 2 || lost[1] >= length[1] - 1)
        fail($sformatf("%s: lane 1 word %0d hit, the commit landed outside the stream", where, lost[1]));
      if (landed.exists(lost[1]))
        fail($sformatf("%s: landed at word %0d again", where, lost[1]));
      landed[lost[1]] = step;
      check_status(8'h20, 16'(1 << MOVE_PEER), where);
      $display("move_sweep: offset %0d, lane 1 hit on word %0d, lane 3 untouched from word 1", MOVE_OFFSETS[step],
               lost[1]);
      clear_injection_status();
    end
    hold_unexpected = 1'b0;
  endtask

  // A word held in the input pipeline when the commit is taken. Peer 5
  // alone sends, with the output held, so the lane stops two chunks ahead
  // of the egress. The peer ignores in_peer_ready and floods lane 1 until
  // in_ready stays low, then a lane 1 injection is committed. After the
  // release exactly one lane 1 word must be lost, and it must be one that
  // was accepted before the commit, since it is the first written after
  // the arming.
  localparam int PIPE_PEER        = 5;
  localparam int PIPE_STALL       = 40;
  localparam int PIPE_FLOOD_CHUNK = 2;
  localparam int PIPE_CHUNKS      = 5;
  localparam int PIPE_LEAD_FLITS  = 40;
  localparam int PIPE_FLOOD_WORDS = 110;

  task automatic run_pipeline_word();
    int     length[4];
    int     lost[4];
    int     accepted_before;
    int     words_before;
    int     hit_word = -1;
    int     word = 0;
    int     stalled = 0;
    longint start;
    bit     stopped;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 1 << PIPE_PEER, default: 0, flit: '0});
    for (int chunk = 0; chunk < PIPE_CHUNKS; chunk++) begin
      for (int lane = 0; lane < 4; lane++)
        length[lane] = chunk < PIPE_FLOOD_CHUNK ? PIPE_LEAD_FLITS : lane == 1 ? PIPE_FLOOD_WORDS : 0;
      build_chunk(PIPE_PEER, chunk, length);
    end
    hold_output = 1'b1;
    start_case("pipeline_word", 1'b1);
    hold_unexpected = 1'b1;
    ignore_peer = PIPE_PEER;
    for (int chunk = 0; chunk < PIPE_CHUNKS; chunk++)
      queue_chunk(chunk);

    start = cycle;
    while (stalled < PIPE_STALL) begin
      @(posedge clk);
      #0.3;
      stalled = in_valid && in_ready === 1'b0 ? stalled + 1 : 0;
      if (queued_count == 0)
        fail("pipeline_word: the flood was taken without a stall");
      if (cycle - start > 5000)
        fail("pipeline_word: in_ready does not stay low under the flood");
    end
    accepted_before = accepted_total;
    commit_inject(8'h80 | 1, PIPE_PEER, "pipeline_word");
    if (accepted_total != accepted_before)
      fail($sformatf("pipeline_word: %0d flits accepted while the input was held", accepted_total - accepted_before));

    hold_output = 1'b0;
    wait_input(-1, stopped);
    wait_received(PIPE_FLOOD_CHUNK * PIPE_LEAD_FLITS + (PIPE_CHUNKS - PIPE_FLOOD_CHUNK) * PIPE_FLOOD_WORDS - 1,
                  "pipeline_word");
    ignore_peer = -1;
    for (int chunk = 0; chunk < PIPE_CHUNKS; chunk++) begin
      find_lost(chunk, lost, "pipeline_word");
      for (int lane = 0; lane < 4; lane++)
        if (lost[lane] >= 0 && (lane != 1 || chunk < PIPE_FLOOD_CHUNK || hit_word >= 0))
          fail($sformatf("pipeline_word: chunk %0d lane %0d lost word %0d", chunk, lane, lost[lane]));
      if (lost[1] >= 0)
        hit_word = word + lost[1];
      if (chunk >= PIPE_FLOOD_CHUNK)
        word += PIPE_FLOOD_WORDS;
    end
    if (received.size() != 0)
      fail($sformatf("pipeline_word: %0d output flits beyond the case", received.size()));
    if (hit_word < 0)
      fail("pipeline_word: no lane 1 word was hit");

    // every flood flit carries one lane 1 word
    words_before = accepted_before - PIPE_FLOOD_CHUNK * PIPE_LEAD_FLITS;
    if (hit_word >= words_before)
      fail($sformatf("pipeline_word: flood word %0d hit, only %0d were accepted before the commit", hit_word,
                     words_before));
    check_status(8'h20, 16'(1 << PIPE_PEER), "pipeline_word");
    hold_unexpected = 1'b0;
    $display("pipeline_word: flood word %0d hit, %0d words accepted before the commit, %0d of them behind it",
             hit_word, words_before, words_before - hit_word - 1);
  endtask

  // -------------------------------------------------------------------------
  // Disarming commits against a word stream
  // -------------------------------------------------------------------------

  // Peer 0 streams a word in every lane in every cycle while a commit with
  // INJECT bit 7 clear is taken. The injection armed before it is one that
  // is never made: kind 3, kinds 0 to 2 on peer 3, which the mask
  // disables, or peer 9, which has no buffer. Where the disarming commit's
  // kind field is 1 or 2 the stream is of one-flit chunks, so that every
  // word carries last. The last step is a ring reset with kind 3 armed in
  // lane 0, under a configuration equal to the reset values. No word may be
  // corrupted, and STATUS and PARITY stay clear.
  localparam int DISARM_STEPS  = 7;
  localparam int DISARM_LENGTH = 240;
  localparam int DISARM_CHUNKS = 320;
  localparam int DISARM_TABLE[DISARM_STEPS][4] = '{
    // arm, arm peer, disarm, one-flit chunks
    '{'h8D, 0, 'h01, 0},
    '{'h8D, 0, 'h05, 1},
    '{'h8D, 0, 'h09, 1},
    '{'h81, 3, 'h01, 0},
    '{'h85, 3, 'h01, 0},
    '{'h89, 3, 'h01, 0},
    '{'h81, 9, 'h00, 0}
  };

  task automatic run_disarm_stream();
    int         long_lists[4] = '{DISARM_LENGTH, DISARM_LENGTH, DISARM_LENGTH, DISARM_LENGTH};
    int         one_each[4] = '{1, 1, 1, 1};
    int         empty[4] = '{0, 0, 0, 0};
    int         chunk = 0;
    int         count;
    string      where;
    bit         stopped;
    logic [7:0] value;

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 8'h01, default: 0, flit: '0});
    start_case("disarm_stream", 1'b1);

    for (int step = 0; step < DISARM_STEPS; step++) begin
      where = $sformatf("disarm_stream, INJECT %02h on peer %0d, then %02h", DISARM_TABLE[step][0],
                        DISARM_TABLE[step][1], DISARM_TABLE[step][2]);
      count = DISARM_TABLE[step][3] ? DISARM_CHUNKS : 1;
      if (DISARM_TABLE[step][3])
        for (int n = 0; n < count; n++)
          build_chunk(0, chunk + n, one_each);
      else
        build_chunk(0, chunk, long_lists);
      commit_inject(DISARM_TABLE[step][0], DISARM_TABLE[step][1], where);
      expect_all_sent(chunk, chunk + count);
      burst_chunks = count;
      commit_with_burst(DISARM_TABLE[step][2], 0, chunk, 0, 2 * step, where);
      if (queued_count == 0)
        fail($sformatf("%s: the stream ended before the commit landed", where));
      wait_input(-1, stopped);
      drain_outputs();
      check_status(8'h00, 16'h0000, where);
      chunk += count;
    end

    // ring reset with kind 3 armed, every peer enabled
    where = "disarm_stream, ring reset with INJECT 8C on peer 0";
    build_chunk(0, chunk, long_lists);
    for (int peer = 1; peer < PEERS; peer++)
      build_chunk(peer, chunk, empty);
    commit_expect(1024, 10, 8'hFF, 8'h8C, 0, chunk);
    expect_all_sent(chunk, chunk + 1);
    queue_chunk(chunk);
    wait_input(accepted_total + 16, stopped);
    pulse_reset(1'b0, 1'b1, 1'b0, '{default: 0, flit: '0}, 1'b0);
    ring_tick(2);
    commit_poll(value);
    if (queued_count == 0)
      fail($sformatf("%s: the stream ended before the ring's commit landed", where));
    ring_expect(REG_INJECT, 8'h00, where);
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, where);
  endtask

  // The case arms its injection before chunk 0. After a core reset alone
  // the ring sends that configuration again, so the same flits hit the
  // same word, although the injection had been made.
  task automatic run_rearm();
    bit stopped;
    int first_flit = -1;

    run_case("rearm");
    foreach (stim[i])
      if (stim[i].kind == "F" && first_flit < 0)
        first_flit = i;
    pulse_reset(1'b1, 1'b0, 1'b0, '{default: 0, flit: '0});
    wait_in_ready("the core reset of the rearm case");
    clear_accepted();
    expect_from_case(0, 1024);
    send_enable = 1'b1;
    drive_case(first_flit, -1, -1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, "rearm after a core reset");
  endtask

  // Exact k in a crowded bin, then adds at every node and the flag vote of
  // every buffer
  task automatic run_datapath();
    run_case("crowded");
    run_case("sums");
    run_case("votes");
    run_case("edges");
  endtask

  // k from 255 to 256 under traffic, then commits that replace one whose
  // apply chunk has not begun
  task automatic run_kchange();
    run_case("kchange");
    run_case("replace");
    run_case("replace_chain");
    run_commit_lead();
    run_stream_commit();
  endtask

  // -------------------------------------------------------------------------
  // Commits against an input far ahead of selection
  // -------------------------------------------------------------------------

  // Peers 3 and 7 send one-flit chunks as fast as in_peer_ready lets them,
  // peer 3 with an element in every lane and peer 7 with end-only slots, so
  // the input runs more than 256 chunks ahead of selection. Commit A sets
  // k = 3 early on. Commit B removes peer 3, adds peers 2 and 4 and sets
  // k = 2, once the output has passed chunk E_A + TAKE_EFFECT, so that A has
  // taken effect. Each must be taken within its handshake, which is
  // TAKE_POLLS reads of COMMIT of about 7 ring_clk periods each, and E must
  // be 1 + the highest chunk begun at the take. Peer 3 stops before B's
  // write and sends the chunks that it owes once E is known.
  localparam int TAKE_POLLS  = 3;
  localparam int TAKE_CHUNKS = 520;
  localparam int TAKE_START  = 40;
  localparam int TAKE_EFFECT = 20;

  logic [47:0] take_element[TAKE_CHUNKS][4];
  bit          take_present[TAKE_CHUNKS][4];

  // Every lane of a chunk ends at position 0, so the chunk sends one flit.
  function automatic void expect_take_chunk(input int chunk, input int k);
    int           histogram[64];
    int           bin_of[4];
    int           count = 0;
    int           above = 0;
    int           threshold = 0;
    int           quota;
    logic [255:0] flit = '0;

    histogram = '{default: 0};
    for (int lane = 0; lane < 4; lane++)
      if (take_present[chunk][lane]) begin
        int exponent = int'(take_element[chunk][lane][14:7]);
        bin_of[lane] = exponent < 80 ? 0 : exponent > 143 ? 63 : exponent - 80;
        histogram[bin_of[lane]]++;
        count++;
      end
    if (count >= k) begin
      int running = 0;
      for (int bin = 63; bin >= 0; bin--) begin
        running += histogram[bin];
        if (running >= k) begin
          threshold = bin;
          above = running - histogram[bin];
          break;
        end
      end
    end
    quota = k - above;

    flit[255:252] = chunk[3:0];
    for (int lane = 0; lane < 4; lane++) begin
      bit sent = 1'b0;
      if (take_present[chunk][lane]) begin
        if (count < k || bin_of[lane] > threshold) begin
          sent = 1'b1;
        end else if (bin_of[lane] == threshold && quota > 0) begin
          sent = 1'b1;
          quota--;
        end
      end
      flit[64*lane+49] = 1'b1;
      if (sent) begin
        flit[64*lane +: 48] = take_element[chunk][lane];
        flit[64*lane+48]    = 1'b1;
      end
    end
    expect_queue.push_back('{chunk, flit});
  endfunction

  function automatic logic [255:0] take_flit(input int peer, input int chunk, input bit lanes[4]);
    logic [255:0] flit = '0;
    flit[255:252] = peer[3:0];
    for (int lane = 0; lane < 4; lane++) begin
      flit[64*lane+49] = 1'b1;
      if (lanes[lane]) begin
        logic [15:0] value = normal_value();
        logic [31:0] index = {18'(chunk), 8'(peer), 4'(peer), 2'(lane)};
        take_element[chunk][lane] = {index, value};
        take_present[chunk][lane] = 1'b1;
        flit[64*lane +: 48] = {index, value};
        flit[64*lane+48]    = 1'b1;
      end
    end
    return flit;
  endfunction

  // Writes the configuration and COMMIT. The apply chunk must lie between
  // lowest, 1 + the highest chunk begun before the write, and 1 + the
  // highest chunk begun when the acknowledge has been read.
  task automatic commit_within_handshake(input int k, input int mask, input int lowest, input string where,
                                         output int apply);
    logic [7:0] value;
    int         highest;
    int         reads;

    frame_add(1'b1, REG_K_LO, k[7:0]);
    frame_add(1'b1, REG_K_HI, 8'(k >> 8));
    frame_add(1'b1, REG_CHUNK, 8'd10);
    frame_add(1'b1, REG_MASK_LO, mask[7:0]);
    frame_add(1'b1, REG_MASK_HI, 8'(mask >> 8));
    frame_add(1'b1, REG_INJECT, 8'h00);
    frame_add(1'b1, REG_INJECT_PEER, 8'h00);
    frame_add(1'b1, REG_COMMIT, 8'h01);
    ring_transfer();
    for (reads = 1; reads <= TAKE_POLLS; reads++) begin
      ring_read(REG_COMMIT, value);
      if (value[0] !== 1'b1)
        break;
    end
    highest = accepted_max_chunk;
    if (value !== 8'h00)
      fail($sformatf("%s: COMMIT reads %02h after %0d reads, the commit was not taken within its handshake (input at chunk %0d, output at chunk %0d)",
                     where, value, TAKE_POLLS, highest, compared_chunk.size() != 0 ? compared_chunk[$] : -1));
    read_apply(apply);
    if (apply < lowest || apply > highest + 1)
      fail($sformatf("%s: applies at chunk %0d, the input had begun chunks up to %0d at the write and %0d at the acknowledge",
                     where, apply, lowest - 1, highest));
    $display("%s: taken at the read %0d of COMMIT, applies at chunk %0d, input at chunks %0d to %0d", where, reads,
             apply, lowest - 1, highest);
  endtask

  task automatic wait_compared(input string where);
    longint start = cycle;
    while (expect_queue.size() != 0) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail($sformatf("%s: output stops before chunk %0d", where, expect_queue[0].chunk));
    end
  endtask

  task automatic run_commit_lead();
    bit           all_lanes[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    bit           no_lanes[4]  = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit           low_lanes[4] = '{1'b1, 1'b1, 1'b0, 1'b0};
    bit           high_lanes[4] = '{1'b0, 1'b0, 1'b1, 1'b1};
    int           apply_a;
    int           apply_b;
    int           lowest;
    int           expected_to = 0;
    longint       start;
    bit           stopped;
    queued_flit_t held[$];

    stim.delete();
    expect_lines.delete();
    stim.push_back('{kind: "I", k: 1024, chunk_log2: 10, mask: 8'h88, default: 0, flit: '0});
    start_case("commit_lead", 1'b1);
    hold_unexpected = 1'b1;
    for (int chunk = 0; chunk < TAKE_CHUNKS; chunk++) begin
      take_present[chunk] = no_lanes;
      queue_flit(3, chunk, take_flit(3, chunk, all_lanes));
      queue_flit(7, chunk, take_flit(7, chunk, no_lanes));
    end

    // commit A
    start = cycle;
    while (accepted_max_chunk < TAKE_START) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail("commit_lead: the input does not start");
    end
    lowest = accepted_max_chunk + 1;
    for (; expected_to < lowest; expected_to++)
      expect_take_chunk(expected_to, 1024);
    commit_within_handshake(3, 8'h88, lowest, "commit_lead, commit A", apply_a);
    for (; expected_to < apply_a; expected_to++)
      expect_take_chunk(expected_to, 1024);
    for (; expected_to <= apply_a + TAKE_EFFECT; expected_to++)
      expect_take_chunk(expected_to, 3);
    compare_outputs();
    wait_compared("commit_lead, after commit A");

    // commit B, with peer 3 stopped first
    held = peer_queue[3];
    queued_count -= held.size();
    peer_queue[3].delete();
    while (offering && offered.peer == 3) begin
      @(posedge clk);
      #0.3;
    end
    lowest = accepted_max_chunk + 1;
    for (; expected_to < lowest; expected_to++)
      expect_take_chunk(expected_to, 3);
    compare_outputs();
    $display("commit_lead: commit A applies at chunk %0d, commit B written with the input at chunk %0d and the output at chunk %0d",
             apply_a, lowest - 1, compared_chunk[$]);
    commit_within_handshake(2, 8'h94, lowest, "commit_lead, commit B", apply_b);
    if (apply_b + 8 > TAKE_CHUNKS)
      fail($sformatf("commit_lead: commit B applies at chunk %0d, too near the end of the case", apply_b));

    // peer 3 sends what it owes, peers 2 and 4 start at E
    foreach (held[i])
      if (held[i].chunk < apply_b)
        queue_flit(3, held[i].chunk, held[i].flit);
    for (int chunk = apply_b; chunk < TAKE_CHUNKS; chunk++) begin
      take_present[chunk] = no_lanes;
      queue_flit(2, chunk, take_flit(2, chunk, low_lanes));
      queue_flit(4, chunk, take_flit(4, chunk, high_lanes));
    end
    for (; expected_to < apply_b; expected_to++)
      expect_take_chunk(expected_to, 3);
    for (; expected_to < TAKE_CHUNKS; expected_to++)
      expect_take_chunk(expected_to, 2);
    hold_unexpected = 1'b0;
    compare_outputs();
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, "commit_lead");
  endtask

  // -------------------------------------------------------------------------
  // Commit against a stream of one-flit chunks
  // -------------------------------------------------------------------------

  // One peer sends one-flit chunks back to back, and the COMMIT write of the
  // case's last C line arrives while they stream, after the previous commit
  // has taken effect. Its request reaches the core at most STREAM_LAUNCH
  // ring_clk periods and STREAM_SYNC clk cycles after the ring samples the
  // write's third byte (request register, two-flop synchronizer, capture and
  // offer registers), and must be taken within STREAM_SLACK cycles of that.
  // With a chunk a cycle the apply chunk marks the take, so it may not pass
  // 1 + the highest chunk accepted by then. The acknowledge takes two more
  // clk cycles and about four ring_clk edges back (synchronizer, request
  // register, returned byte), so every COMMIT read whose data byte returns
  // STREAM_CLEAR ring_clk cycles or more after that third byte must read 00.
  localparam int STREAM_LEAD   = 80;
  localparam int STREAM_LAUNCH = 2;
  localparam int STREAM_SYNC   = 5;
  localparam int STREAM_SLACK  = 3;
  localparam int STREAM_CLEAR  = 10;
  localparam int STREAM_READS  = 12;

  task automatic stream_commit(input int line, input int first_line);
    int           peer  = stim[line - 1].peer;
    int           bound = int'($ceil(STREAM_LAUNCH * RING_PERIOD / clk_period)) + STREAM_SYNC + STREAM_SLACK;
    int           first_chunk = -1;
    int           lowest = 0;
    int           highest = 0;
    int           streamed = 0;
    int           apply;
    int           nominal = stim[line].apply;
    int           late_read = -1;
    int           clear_read = -1;
    longint       write_ring;
    longint       write_cycle;
    longint       take_cycle = -1;
    longint       start;
    logic [7:0]   value;
    logic [7:0]   late_value;
    bit           stopped;
    queued_flit_t others[$];

    // shadow registers
    frame_add(1'b1, REG_K_LO, stim[line].k[7:0]);
    frame_add(1'b1, REG_K_HI, 8'(stim[line].k >> 8));
    frame_add(1'b1, REG_CHUNK, stim[line].chunk_log2[7:0]);
    frame_add(1'b1, REG_MASK_LO, stim[line].mask[7:0]);
    frame_add(1'b1, REG_MASK_HI, 8'(stim[line].mask >> 8));
    frame_add(1'b1, REG_INJECT, stim[line].inject[7:0]);
    frame_add(1'b1, REG_INJECT_PEER, stim[line].inject_peer[7:0]);
    ring_transfer();

    // the streaming peer first, the others once the apply chunk is known
    for (int i = first_line; i < stim.size(); i++)
      if (stim[i].kind == "F" && stim[i].peer == peer) begin
        if (first_chunk < 0)
          first_chunk = stim[i].chunk;
        queue_flit(peer, stim[i].chunk, stim[i].flit);
      end else if (stim[i].kind == "F") begin
        others.push_back('{stim[i].flit, stim[i].peer, stim[i].chunk});
      end
    send_enable = 1'b1;

    start = cycle;
    while (accepted_max_chunk < first_chunk + STREAM_LEAD) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail($sformatf("%s: peer %0d does not stream", case_name, peer));
    end

    // COMMIT write with reads of COMMIT right behind it
    ring_check_quiet("before the streamed commit");
    ring_sent.delete();
    ring_send.push_back('{1'b1, {1'b1, REG_COMMIT}});
    ring_send.push_back('{1'b1, 8'h01});
    ring_send.push_back('{1'b1, 8'h00});
    repeat (STREAM_READS) begin
      ring_send.push_back('{1'b1, {1'b0, REG_COMMIT}});
      ring_send.push_back('{1'b1, 8'h00});
      ring_send.push_back('{1'b1, 8'h00});
    end
    while (ring_sent.size() < 3 || ring_cycle < ring_sent[2].cycle)
      ring_tick();
    write_ring = ring_sent[2].cycle;
    write_cycle = cycle;
    while (ring_returned.size() < 3 * (STREAM_READS + 1)) begin
      ring_tick();
      if (ring_cycle > write_ring + 3 * STREAM_READS + RING_RETURN + 8)
        fail($sformatf("%s: %0d of %0d ring bytes returned", case_name, ring_returned.size(),
                       3 * (STREAM_READS + 1)));
    end

    for (int n = 0; n <= STREAM_READS; n++)
      if (ring_returned[3 * n].data !== (n == 0 ? {1'b1, REG_COMMIT} : {1'b0, REG_COMMIT}) ||
          ring_returned[3 * n + 2].data !== 8'h01)
        fail($sformatf("%s: frame %0d after the COMMIT write returned %02h %02h %02h", case_name, n,
                       ring_returned[3 * n].data, ring_returned[3 * n + 1].data, ring_returned[3 * n + 2].data));
    if (ring_returned[4].data !== 8'h01)
      fail($sformatf("%s: COMMIT reads %02h right after the write, expected 01", case_name, ring_returned[4].data));
    for (int n = 1; n <= STREAM_READS; n++)
      if (late_read < 0 && ring_returned[3 * n + 1].cycle - write_ring >= STREAM_CLEAR &&
          ring_returned[3 * n + 1].data !== 8'h00) begin
        late_read = int'(ring_returned[3 * n + 1].cycle - write_ring);
        late_value = ring_returned[3 * n + 1].data;
      end
    for (int n = STREAM_READS; n >= 1; n--)
      if (ring_returned[3 * n + 1].data === 8'h00)
        clear_read = int'(ring_returned[3 * n + 1].cycle - write_ring);
    value = ring_returned[3 * STREAM_READS + 1].data;
    ring_returned.delete();
    ring_sent.delete();
    if (value[0] !== 1'b0)
      commit_poll(value);
    read_apply(apply);

    // the take against the stream
    foreach (accepted_cycle[i]) begin
      if (accepted_cycle[i] <= write_cycle && accepted_chunk[i] + 1 > lowest)
        lowest = accepted_chunk[i] + 1;
      if (accepted_cycle[i] <= write_cycle + bound && accepted_chunk[i] + 1 > highest)
        highest = accepted_chunk[i] + 1;
      if (accepted_cycle[i] > write_cycle && accepted_cycle[i] <= write_cycle + bound)
        streamed++;
      if (accepted_chunk[i] == apply - 1)
        take_cycle = accepted_cycle[i];
    end
    if (streamed < bound - 2)
      fail($sformatf("%s: only %0d flits were accepted in the %0d cycles after the COMMIT write, the stream stopped",
                     case_name, streamed, bound));
    if (apply > highest)
      fail($sformatf("%s: the commit was not taken within %0d cycles of the COMMIT write (%0d for its request to reach the core, %0d for the take). It applies at chunk %0d, and chunk %0d was accepted %0d cycles after the write, while the bound allows 1 + chunk %0d",
                     case_name, bound, bound - STREAM_SLACK, STREAM_SLACK, apply, apply - 1,
                     take_cycle - write_cycle, highest - 1));
    if (apply < lowest)
      fail($sformatf("%s: the commit applies at chunk %0d, below 1 + chunk %0d, which had begun at the COMMIT write",
                     case_name, apply, lowest - 1));
    if (late_read >= 0)
      fail($sformatf("%s: COMMIT reads %02h %0d ring_clk cycles after the COMMIT write, the acknowledge was due within %0d",
                     case_name, late_value, late_read, STREAM_CLEAR));
    if (value !== 8'h00)
      fail($sformatf("%s: COMMIT reads %02h after the streamed commit", case_name, value));

    // The C line stands at one place that the rule allows, and every chunk
    // between it and the real apply chunk must send the same under either k.
    foreach (stim[i])
      if (stim[i].kind == "F" && (stim[i].chunk >= nominal) != (stim[i].chunk >= apply) &&
          slot_count(stim[i].flit) != 0)
        fail($sformatf("%s: chunk %0d carries elements and lies between the case's apply chunk %0d and the real one %0d",
                       case_name, stim[i].chunk, nominal, apply));
    $display("%s: taken with the input at chunk %0d, %0d cycles after the COMMIT write (bound %0d), applies at chunk %0d in %0d to %0d, COMMIT reads 00 from %0d ring_clk cycles after the write (bound %0d)",
             case_name, apply - 1, take_cycle - write_cycle, bound, apply, lowest, highest, clear_read, STREAM_CLEAR);

    foreach (others[i])
      queue_flit(others[i].peer, others[i].chunk, others[i].flit);
    wait_input(-1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, case_name);
  endtask

  // The first case streams after commit A has taken effect, the second
  // after a core reset alone, whose resend of the configuration has taken
  // effect at once.
  task automatic run_stream_commit();
    string names[2] = '{"stream_commit", "stream_commit_reset"};
    foreach (names[n]) begin
      bit         stopped;
      int         apply;
      int         line;
      int         first_line;
      logic [7:0] value;

      start_case(names[n]);
      if (n == 0) begin
        first_line = commit_line(0) + 1;
        line = commit_line(1);
        drive_end = first_line;
        drive_case(1, -1, -1, stopped);
        drive_end = -1;
        if (expect_queue.size() != 0 && expect_queue[0].chunk < stim[first_line - 1].apply)
          fail($sformatf("%s: chunk %0d has not left before the stream, so commit A has not taken effect",
                         case_name, expect_queue[0].chunk));
      end else begin
        first_line = 1;
        line = commit_line(0);
        pulse_reset(1'b1, 1'b0, 1'b0, '{default: 0, flit: '0});
        wait_in_ready("the core reset");
        commit_poll(value);
        read_apply(apply);
        if (value !== 8'h00 || apply != 0)
          fail($sformatf("%s: COMMIT reads %02h and APPLY %0d after the core reset, expected 00 and 0",
                         case_name, value, apply));
        clear_accepted();
        expect_from_case(0, 1024);
      end
      stream_commit(line, first_line);
    end
  endtask

  task automatic run_mask();
    run_case("mask");
    run_case("skew");
    run_case("errors");
    run_case("overflow");
    run_case("handover");
  endtask

  // -------------------------------------------------------------------------
  // Register ring
  // -------------------------------------------------------------------------

  function automatic logic [255:0] end_only_flit(input int tag);
    logic [255:0] flit = '0;
    for (int lane = 0; lane < 4; lane++)
      flit[64*lane+49] = 1'b1;
    flit[255:252] = tag[3:0];
    return flit;
  endfunction

  function automatic void queue_chunk(input int chunk);
    foreach (stim[i])
      if (stim[i].kind == "F" && stim[i].chunk == chunk)
        queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
  endfunction

  task automatic send_flit(input int peer, input int chunk, input logic [255:0] flit);
    bit stopped;
    queue_flit(peer, chunk, flit);
    wait_input(-1, stopped);
  endtask

  task automatic expect_register_values(input string where);
    ring_expect(REG_ID,          8'h47, where);
    ring_expect(REG_K_LO,        8'h00, where);
    ring_expect(REG_K_HI,        8'h04, where);
    ring_expect(REG_CHUNK,       8'h0A, where);
    ring_expect(REG_MASK_LO,     8'hFF, where);
    ring_expect(REG_MASK_HI,     8'h00, where);
    ring_expect(REG_INJECT,      8'h00, where);
    ring_expect(REG_INJECT_PEER, 8'h00, where);
    ring_expect(REG_PARITY_LO,   8'h00, where);
    ring_expect(REG_PARITY_HI,   8'h00, where);
    ring_expect(REG_STATUS,      8'h00, where);
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] commit_value;
    int         apply;
    logic [7:0] patterns[4] = '{8'h00, 8'hFF, 8'h55, 8'hAA};
    logic [6:0] writable[7] = '{REG_K_LO, REG_K_HI, REG_CHUNK, REG_MASK_LO, REG_MASK_HI,
                               REG_INJECT, REG_INJECT_PEER};
    logic [7:0] kept[7]     = '{8'hFF, 8'h07, 8'h0F, 8'hFF, 8'h00, 8'h8F, 8'h0F};

    case_name = "ring";
    pulse_reset(1'b1, 1'b1, 1'b0, '{default: 0, flit: '0});
    ring_tick(4);
    wait_in_ready("both resets");
    send_enable = 1'b1;

    // reset values
    commit_poll(commit_value);
    if (commit_value !== 8'h00)
      fail($sformatf("COMMIT reads %02h after reset", commit_value));
    expect_register_values("after reset");
    read_apply(apply);
    if (apply != 0)
      fail($sformatf("APPLY reads %0d after reset", apply));

    // unimplemented addresses, read and written
    for (int address = 0; address < 128; address++)
      if (!register_exists(address[6:0])) begin
        frame_add(1'b0, address[6:0], 8'h00);
        frame_add(1'b1, address[6:0], 8'hA5);
      end
    ring_transfer();

    // read-only registers
    frame_add(1'b1, REG_ID, 8'hFF);
    frame_add(1'b1, REG_APPLY_LO, 8'hFF);
    frame_add(1'b1, REG_APPLY_HI, 8'hFF);
    ring_transfer();
    ring_expect(REG_ID, 8'h47, "after writing ID");
    read_apply(apply);
    if (apply != 0)
      fail($sformatf("APPLY reads %0d after writes to it", apply));
    expect_register_values("after writes to unimplemented and read-only addresses");

    // read and write, reserved bits read 0, the later of two writes holds
    foreach (patterns[n]) begin
      foreach (writable[r]) begin
        frame_add(1'b1, writable[r], ~patterns[n]);
        frame_add(1'b1, writable[r], patterns[n]);
      end
      ring_transfer();
      foreach (writable[r])
        ring_expect(writable[r], patterns[n] & kept[r], $sformatf("pattern %02h", patterns[n]));
    end

    // W1C registers hold nothing to clear
    frame_add(1'b1, REG_PARITY_LO, 8'hFF);
    frame_add(1'b1, REG_PARITY_HI, 8'hFF);
    frame_add(1'b1, REG_STATUS, 8'hFF);
    ring_transfer();
    check_status(8'h00, 16'h0000, "after writing ones to clear registers");

    // a commit with no peer is refused and changes nothing
    commit_config(16, 4, 0, 0, 0, apply, commit_value);
    if (commit_value !== 8'h02)
      fail($sformatf("commit with an empty mask: COMMIT reads %02h, expected 02", commit_value));
    if (apply != 0)
      fail($sformatf("refused commit moved APPLY to %0d", apply));

    // an accepted commit clears the refusal
    commit_expect(16, 4, 8'h03, 0, 0, 0);
    ring_expect(REG_COMMIT, 8'h00, "after an accepted commit");

    // status set by a bad tag, then cleared
    send_flit(15, -1, end_only_flit(15));
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(REG_STATUS, value);
      if (value === STATUS_TAG_ERROR)
        break;
    end
    if (value !== STATUS_TAG_ERROR)
      fail($sformatf("STATUS reads %02h after a bad tag, expected %02h", value, STATUS_TAG_ERROR));
    ring_write(REG_STATUS, 8'hFB);
    ring_tick(8);
    ring_expect(REG_STATUS, STATUS_TAG_ERROR, "after clearing the other bits");
    ring_write(REG_STATUS, STATUS_TAG_ERROR);
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(REG_STATUS, value);
      if (value === 8'h00)
        break;
    end
    if (value !== 8'h00)
      fail($sformatf("STATUS reads %02h after its clear", value));

    // a clear against a bad tag in every cycle leaves the bit set
    for (int n = 0; n < 400; n++)
      queue_flit(PEERS + n % (TAGS - PEERS), -1, end_only_flit(PEERS + n % (TAGS - PEERS)));
    repeat (20) @(posedge clk);
    ring_write(REG_STATUS, STATUS_TAG_ERROR);
    ring_tick(8);
    ring_expect(REG_STATUS, STATUS_TAG_ERROR, "clear against a set in every cycle");
    begin
      bit stopped;
      wait_input(-1, stopped);
    end
    ring_tick(4);
    ring_expect(REG_STATUS, STATUS_TAG_ERROR, "after the bad tags stopped");
    ring_write(REG_STATUS, STATUS_TAG_ERROR);
    ring_tick(8);
    ring_expect(REG_STATUS, 8'h00, "after the final clear");

    // A W1C frame clears once, at its own frame. With a write of ones the
    // last frame taken, a bit set after its clear has landed (the 9-cycle
    // bound) stays set however long the ring idles, since no later frame
    // asks for a clear.
    ring_write(REG_STATUS, 8'hFF);
    ring_tick(12);
    send_flit(15, -1, end_only_flit(15));
    ring_tick(40);
    ring_expect(REG_STATUS, STATUS_TAG_ERROR, "tag error set after a W1C frame of ones, ring idle since");

    // A W1C frame clears the bits of its own data byte only, also right
    // behind a frame whose data byte is all ones.
    frame_add(1'b0, REG_ID, 8'hFF);
    frame_add(1'b1, REG_STATUS, 8'h00);
    ring_transfer();
    ring_tick(12);
    ring_expect(REG_STATUS, STATUS_TAG_ERROR, "after a W1C frame of zeros behind a data byte of ones");
    ring_write(REG_STATUS, STATUS_TAG_ERROR);
    ring_tick(8);
    ring_expect(REG_STATUS, 8'h00, "after clearing the tag error set behind the W1C frame");

    // A commit waits while chunk 1 lacks peer 1 and chunk 2 has begun, so a
    // second COMMIT write meets it pending.
    send_flit(0, 0, end_only_flit(0));
    send_flit(0, 1, end_only_flit(0));
    commit_expect(8, 4, 8'h03, 0, 0, 2);
    send_flit(0, 2, end_only_flit(0));
    frame_add(1'b1, REG_K_LO, 8'd4);
    frame_add(1'b1, REG_K_HI, 8'd0);
    frame_add(1'b1, REG_COMMIT, 8'h01);
    ring_transfer();
    ring_tick(20);
    ring_expect(REG_COMMIT, 8'h01, "commit held by an unfinished chunk");
    ring_write(REG_COMMIT, 8'h01);
    ring_expect(REG_COMMIT, 8'h03, "second COMMIT write while pending");

    // A frame whose valid falls after two bytes writes nothing. Its bytes
    // can be returned before the node sees valid fall, so only a third
    // byte is wrong.
    ring_send.push_back('{1'b1, {1'b1, REG_K_LO}});
    ring_send.push_back('{1'b1, 8'h77});
    ring_tick(3 + RING_RETURN + 8);
    if (ring_returned.size() > 2)
      fail($sformatf("a frame of two bytes returned %0d bytes", ring_returned.size()));
    ring_returned.delete();
    ring_sent.delete();
    ring_expect(REG_K_LO, 8'd4, "after a frame of two bytes");

    // peer 1 completes chunks 0 to 2, which releases the commit
    clear_outputs();
    for (int chunk = 0; chunk < 3; chunk++)
      expect_queue.push_back('{chunk, end_only_flit(chunk)});
    send_flit(1, 0, end_only_flit(1));
    send_flit(1, 1, end_only_flit(1));
    send_flit(1, 2, end_only_flit(1));
    commit_poll(commit_value);
    if (commit_value !== 8'h00)
      fail($sformatf("COMMIT reads %02h after the held commit landed", commit_value));
    read_apply(apply);
    if (apply != 3)
      fail($sformatf("held commit applies at chunk %0d, expected 3", apply));
    drain_outputs();
    check_status(8'h00, 16'h0000, "end of the ring run");
    run_ring_resend();
  endtask

  // The second C line of the case is the ring's own commit of the reset
  // values after a ring reset alone. It waits for chunk 6, which peer 1
  // ends with the flit that follows the line. COMMIT must read 01 and APPLY
  // 0 until that commit's acknowledge, and APPLY then gives its apply
  // chunk, at which the added peers start.
  localparam int RESEND_READS = 6;

  task automatic run_ring_resend();
    int         line;
    int         apply;
    bit         stopped;
    logic [7:0] value;

    start_case("ring_resend");
    line = commit_line(1);
    if (stim[line].k != 1024 || stim[line].chunk_log2 != 10 || stim[line].mask != 'hFF ||
        stim[line].inject != 0 || stim[line].inject_peer != 0)
      fail("ring_resend: the second commit of the case does not hold the reset values");
    if (stim[line + 1].kind != "F" || stim[line + 1].peer != 1 || stim[line + 1].chunk != stim[line].apply - 2)
      fail("ring_resend: the line after the second commit is not peer 1's owed flit");
    drive_end = line;
    drive_case(1, -1, -1, stopped);
    drive_end = -1;

    pulse_reset(1'b0, 1'b1, 1'b0, '{default: 0, flit: '0}, 1'b0);
    ring_tick(2);
    for (int n = 0; n < RESEND_READS; n++) begin
      ring_read(REG_COMMIT, value);
      if (value !== 8'h01)
        fail($sformatf("ring_resend: COMMIT read %0d after the ring reset gives %02h while the ring's commit waits for chunk %0d, expected 01",
                       n, value, stim[line + 1].chunk));
    end
    read_apply(apply);
    if (apply != 0)
      fail($sformatf("ring_resend: APPLY reads %0d while the ring's commit waits, expected 0", apply));

    queue_flit(stim[line + 1].peer, stim[line + 1].chunk, stim[line + 1].flit);
    wait_input(-1, stopped);
    commit_poll(value);
    read_apply(apply);
    if (value !== 8'h00 || apply != stim[line].apply)
      fail($sformatf("ring_resend: COMMIT reads %02h and APPLY %0d after the ring's commit, expected 00 and %0d",
                     value, apply, stim[line].apply));
    drive_case(line + 2, -1, -1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, "ring_resend");
    $display("case ring_resend passed: the ring's commit pending for %0d reads, then applied at chunk %0d",
             RESEND_READS, apply);
    core_resend();
  endtask

  // A core reset alone of CORE_HOLD ring_clk periods, with COMMIT reads sent
  // back to back from before rst_n falls. The ring has seen the reset by
  // the fourth ring_clk edge after the fall, and its resend of the
  // configuration then stays pending until in_ready has risen, so every
  // read whose address byte arrives from that edge on and whose data byte
  // returns before in_ready is seen high must read 01.
  localparam int CORE_HOLD  = 16;
  localparam int CORE_READS = 10;

  task automatic core_resend();
    longint fall_cycle;
    longint ready_cycle;
    longint start;
    int     pending_reads = 0;

    ring_check_quiet("before the core reset");
    ring_sent.delete();
    for (int n = 0; n < CORE_READS; n++) begin
      ring_send.push_back('{1'b1, {1'b0, REG_COMMIT}});
      ring_send.push_back('{1'b1, 8'h00});
      ring_send.push_back('{1'b1, 8'h00});
    end
    ring_tick();
    fall_cycle = ring_cycle;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    send_enable = 1'b0;
    send_flush = 1'b1;
    #(CORE_HOLD * RING_PERIOD);
    rst_n = 1'b1;

    start = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      #0.3;
      if (cycle - start > 20000)
        fail("core_resend: in_ready does not rise after the core reset");
    end
    ready_cycle = ring_cycle;
    start = ring_cycle;
    while (ring_returned.size() < 3 * CORE_READS) begin
      ring_tick();
      if (ring_cycle > start + 3 * CORE_READS + 20)
        fail($sformatf("core_resend: %0d of %0d bytes returned", ring_returned.size(), 3 * CORE_READS));
    end

    for (int n = 0; n < CORE_READS; n++)
      if (ring_sent[3 * n].cycle >= fall_cycle + 4 && ring_returned[3 * n + 1].cycle <= ready_cycle) begin
        pending_reads++;
        if (ring_returned[3 * n + 1].data !== 8'h01)
          fail($sformatf("core_resend: COMMIT reads %02h %0d ring_clk edges after rst_n fell, before in_ready rose, expected 01",
                         ring_returned[3 * n + 1].data, ring_sent[3 * n].cycle - fall_cycle));
      end
    ring_returned.delete();
    ring_sent.delete();
    if (pending_reads < 3)
      fail($sformatf("core_resend: only %0d COMMIT reads fell between the core reset and in_ready rising",
                     pending_reads));
    ring_expect(REG_COMMIT, 8'h00, "after the resend that follows a core reset");
    $display("core_resend: %0d COMMIT reads during and after the core reset showed the resend", pending_reads);
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  function automatic queued_flit_t first_case_flit();
    for (int i = 0; i < stim.size(); i++)
      if (stim[i].kind == "F")
        return '{stim[i].flit, stim[i].peer, stim[i].chunk};
    fail({case_name, " has no flit"});
    return '{default: 0, flit: '0};
  endfunction

  // Queues every flit of the case but the first, which the reset offers.
  function automatic void queue_after_first(input int chunk_limit);
    bit first = 1'b1;
    foreach (stim[i])
      if (stim[i].kind == "F" && (chunk_limit < 0 || stim[i].chunk < chunk_limit)) begin
        if (first)
          first = 1'b0;
        else
          queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
      end
  endfunction

  task automatic workload_resets();
    bit           stopped;
    int           apply;
    int           chunk_before;
    int           chunk_after;
    logic [7:0]   commit_value;
    queued_flit_t first;

    // core reset alone in the fourth chunk
    start_case("workload");
    first = first_case_flit();
    drive_case(1, -1, 900 + $urandom_range(100), stopped);
    if (!stopped)
      fail("workload ended before the core reset");
    pulse_reset(1'b1, 1'b0, 1'b1, first);
    $display("resets: core reset alone after %0d flits, restart at chunk 0", accepted_total);

    // The ring resends k of the case, so chunk 0 restarts without a commit.
    // Output is held until the ring reset below fixes the apply chunk.
    clear_accepted();
    hold_unexpected = 1'b1;
    queue_after_first(-1);
    send_enable = 1'b1;
    wait_input(900 + $urandom_range(100), stopped);
    if (!stopped)
      fail("workload ended before the ring reset");

    // ring reset alone with input flowing
    chunk_before = accepted_max_chunk;
    pulse_reset(1'b0, 1'b1, 1'b0, first);
    ring_tick(2);
    expect_register_values("after the ring reset");
    commit_poll(commit_value);
    read_apply(apply);
    chunk_after = accepted_max_chunk;
    $display("resets: ring reset alone in chunk %0d, reset values apply at chunk %0d", chunk_before, apply);
    if (apply < chunk_before + 1 || apply > chunk_after + 1)
      fail($sformatf("reset values apply at chunk %0d, input was at chunks %0d to %0d",
                     apply, chunk_before, chunk_after));
    if (apply > 7)
      fail("the ring reset came too late to check the reset values");
    expect_from_case(0, apply);
    expect_all_sent(apply, 8);
    hold_unexpected = 1'b0;
    compare_outputs();
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, "workload after both resets");
  endtask

  task automatic random_resets();
    bit           stopped;
    int           total;
    queued_flit_t first;

    // core reset alone from random traffic, then a whole case
    start_case("random_a");
    total = 0;
    foreach (stim[i])
      if (stim[i].kind == "F")
        total++;
    drive_case(1, -1, $urandom_range(total * 3 / 4, total / 4), stopped);
    pulse_reset(1'b1, 1'b0, 1'b0, '{default: 0, flit: '0});
    $display("resets: core reset alone after %0d of %0d random_a flits", accepted_total, total);
    wait_in_ready("the core reset");
    load_case("short16");
    clear_accepted();
    commit_expect(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, 0);
    expect_from_case(0, 1024);
    send_enable = 1'b1;
    drive_case(1, -1, -1, stopped);
    drain_outputs();
    check_status(expect_status, expect_parity, "short16 after the core reset");

    // both resets from random traffic, then two chunks under the reset values
    start_case("random_b");
    total = 0;
    foreach (stim[i])
      if (stim[i].kind == "F")
        total++;
    drive_case(1, -1, $urandom_range(total * 3 / 4, total / 4), stopped);
    load_case("workload");
    first = first_case_flit();
    pulse_reset(1'b1, 1'b1, 1'b1, first);
    $display("resets: both resets from random_b traffic");
    ring_tick(2);
    expect_register_values("after both resets");
    clear_accepted();
    queue_after_first(2);
    expect_all_sent(0, 2);
    send_enable = 1'b1;
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, "after both resets");
  endtask

  // rst_n falls in each clk cycle of one commit transfer, a commit of k = 0.
  // Input starts as soon as in_ready rises, so chunk 0 runs under whatever
  // the ring sent after the reset. APPLY tells which: 0 if the commit had
  // landed before the reset and was sent again, 1 if it lands after the
  // resend of the configuration before it. Chunk 1 follows under the case's
  // own configuration again.
  //
  // A reset that falls just after the core has acknowledged must not turn
  // the commit into a refusal, although the ring takes the outcome after
  // the reset.

  task automatic commit_resets(input int offsets);
    bit         stopped;
    int         apply;
    logic [7:0] commit_value;

    load_case("short16");
    commit_config(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, apply, commit_value);
    for (int offset = 0; offset < offsets; offset++) begin
      real arrival;

      ring_check_quiet("before the swept commit");
      frame_add(1'b1, REG_K_LO, 8'h00);
      frame_add(1'b1, REG_K_HI, 8'h00);
      ring_transfer();

      // the address byte of COMMIT arrives two ring edges after this point
      ring_tick();
      arrival = $realtime - 0.2 + 2.0 * RING_PERIOD;
      fork
        ring_write(REG_COMMIT, 8'h01);
        begin
          #(arrival - $realtime + offset * clk_period);
          pulse_reset(1'b1, 1'b0, 1'b0, '{default: 0, flit: '0});
        end
      join
      wait_in_ready($sformatf("a core reset %0d cycles into a commit", offset));

      clear_accepted();
      hold_unexpected = 1'b1;
      send_enable = 1'b1;
      drive_case(1, 1, -1, stopped);
      commit_poll(commit_value);
      read_apply(apply);
      if (commit_value[1])
        fail($sformatf("a commit with peers, cut by a core reset %0d cycles in, is refused", offset));
      if (commit_value[1] && apply == 0)
        expect_from_case(0, 1);
      else if (apply == 0)
        expect_none_sent(0);
      else if (apply == 1)
        expect_from_case(0, 1);
      else
        fail($sformatf("a commit cut by a core reset %0d cycles in applies at chunk %0d", offset, apply));
      hold_unexpected = 1'b0;
      compare_outputs();

      commit_expect(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, 1);
      expect_from_case(1, 2);
      queue_chunk(1);
      wait_input(-1, stopped);
      drain_outputs();
    end
    $display("resets: %0d core resets across a commit passed", offsets);
  endtask

  // Queues a COMMIT write behind eight idle ring_clk cycles, and a read of ID
  // right behind it, and gives the time of the edge at which the address
  // byte of the COMMIT write arrives.
  task automatic send_commit_frame(output real arrival);
    ring_check_quiet("before the swept commit");
    ring_sent.delete();
    ring_tick();
    arrival = $realtime - 0.2 + 10.0 * RING_PERIOD;
    repeat (8)
      ring_send.push_back('{1'b0, 8'h00});
    ring_send.push_back('{1'b1, {1'b1, REG_COMMIT}});
    ring_send.push_back('{1'b1, 8'h01});
    ring_send.push_back('{1'b1, 8'h00});
    ring_send.push_back('{1'b1, {1'b0, REG_ID}});
    ring_send.push_back('{1'b1, 8'h00});
    ring_send.push_back('{1'b1, 8'h00});
  endtask

  // The returned bytes of the two frames above, which a ring reset may have
  // cut. The reset takes effect at edge E, the third ring_clk edge after the
  // pin falls, and a frame whose address byte arrives from E to E + 3 is
  // dropped. One that arrives at E - 1 or E - 2 may be taken, but its bytes
  // would come back after E. A byte of a taken frame comes back three edges
  // after its arrival, and only up to E. With the write's address byte at
  // edge A and E = A + effect, the expected bytes are therefore known for
  // every offset.
  int cut_returned[4];

  function automatic void check_cut_commit(input real arrival, input string where);
    logic [7:0] echo[6] = '{{1'b1, REG_COMMIT}, 8'h01, 8'h01, {1'b0, REG_ID}, 8'h47, 8'h01};
    int         effect = int'($ceil((reset_fall_time - arrival) / RING_PERIOD)) + 2;
    int         write_bytes;
    int         read_bytes;
    logic [7:0] expected[$];
    string      seen = "";
    string      wanted = "";

    write_bytes = effect <= -4 ? 3 : effect <= 2 ? 0 : effect >= 5 ? 3 : effect - 2;
    read_bytes  = effect <= -1 ? 3 : effect <= 5 ? 0 : effect >= 8 ? 3 : effect - 5;
    for (int j = 0; j < write_bytes; j++)
      expected.push_back(echo[j]);
    for (int j = 0; j < read_bytes; j++)
      expected.push_back(echo[3 + j]);

    foreach (ring_returned[j])
      seen = {seen, $sformatf(" %02h", ring_returned[j].data)};
    foreach (expected[j])
      wanted = {wanted, $sformatf(" %02h", expected[j])};
    if (seen != wanted)
      fail($sformatf("%s: the ring returned%s, expected%s", where,
                     seen == "" ? " nothing" : seen, wanted == "" ? " nothing" : wanted));
    cut_returned[write_bytes]++;
    ring_returned.delete();
    ring_sent.delete();
  endfunction

  // ring_rst_n falls so that the reset takes effect at each ring_clk edge
  // from five before the address byte of a COMMIT write of k = 0 arrives to
  // thirteen after. The core runs on, and whatever became of the commit,
  // the ring then sends its reset values, which must apply at the next
  // chunk. Each offset takes one chunk of short16, and the case's own
  // configuration is committed for the two chunks after the last.
  task automatic commit_ring_resets();
    bit         stopped;
    int         apply;
    int         chunk = 0;
    logic [7:0] commit_value;

    start_case("short16");
    clear_outputs();
    for (int effect = -5; effect <= 13; effect++) begin
      real   arrival;
      string where = $sformatf("a ring reset %0d edges after a COMMIT write", effect);

      frame_add(1'b1, REG_K_LO, 8'h00);
      frame_add(1'b1, REG_K_HI, 8'h00);
      ring_transfer();
      send_commit_frame(arrival);
      #(arrival + (effect - 2.5) * RING_PERIOD - $realtime);
      pulse_reset(1'b0, 1'b1, 1'b0, '{default: 0, flit: '0}, 1'b0);
      ring_tick(RING_RETURN + 8);
      while ($realtime < arrival + 12.0 * RING_PERIOD)
        ring_tick();
      check_cut_commit(arrival, where);
      expect_register_values(where);

      commit_poll(commit_value);
      read_apply(apply);
      if (commit_value !== 8'h00)
        fail($sformatf("%s: COMMIT reads %02h after the reset values were sent", where, commit_value));
      if (apply != chunk)
        fail($sformatf("%s: the reset values apply at chunk %0d, expected %0d", where, apply, chunk));
      expect_all_sent(chunk, chunk + 1);
      queue_chunk(chunk);
      wait_input(-1, stopped);
      drain_outputs();
      chunk++;
    end

    // The case's configuration applies from the next chunk, and a commit
    // of k = 0 is then held in the core, because peer 0 owes that chunk
    // while peer 1 has begun the one after. The ring reset comes during
    // the hold. The reset values are held in turn until peer 0 ends its
    // chunk, and apply after the chunk that peer 1 began.
    begin
      int owed = -1;
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk && stim[i].peer == 0)
          owed = i;
      expect_all_sent(chunk, chunk + 1);
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk && i != owed)
          queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
      wait_input(-1, stopped);
      commit_expect(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, chunk + 1);
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk + 1 && stim[i].peer == 1)
          queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
      wait_input(-1, stopped);

      frame_add(1'b1, REG_K_LO, 8'h00);
      frame_add(1'b1, REG_K_HI, 8'h00);
      frame_add(1'b1, REG_COMMIT, 8'h01);
      ring_transfer();
      ring_tick(20);
      ring_expect(REG_COMMIT, 8'h01, "commit held by an unfinished chunk");
      pulse_reset(1'b0, 1'b1, 1'b0, '{default: 0, flit: '0});
      ring_tick(2);
      expect_register_values("after a ring reset during a held commit");
      read_apply(apply);
      if (apply != 0)
        fail($sformatf("the reset values landed at chunk %0d while held by an unfinished chunk", apply));

      expect_from_case(chunk + 1, chunk + 2);
      queue_flit(stim[owed].peer, stim[owed].chunk, stim[owed].flit);
      foreach (stim[i])
        if (stim[i].kind == "F" && stim[i].chunk == chunk + 1 && stim[i].peer != 1)
          queue_flit(stim[i].peer, stim[i].chunk, stim[i].flit);
      wait_input(-1, stopped);

      // APPLY is polled until the reset values land.
      for (int poll = 0; poll < 40 && apply != chunk + 2; poll++)
        read_apply(apply);
      ring_read(REG_COMMIT, commit_value);
      if (commit_value !== 8'h00 || apply != chunk + 2)
        fail($sformatf("after a ring reset during a held commit: COMMIT reads %02h and APPLY %0d, expected 00 and %0d",
                       commit_value, apply, chunk + 2));
      expect_all_sent(chunk + 2, chunk + 3);
      queue_chunk(chunk + 2);
      wait_input(-1, stopped);
      drain_outputs();
      chunk += 3;
    end

    commit_expect(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, chunk);
    expect_from_case(chunk, chunk + 2);
    queue_chunk(chunk);
    queue_chunk(chunk + 1);
    wait_input(-1, stopped);
    drain_outputs();
    check_status(8'h00, 16'h0000, "after the ring resets across a commit");
    $display("resets: %0d ring resets across a commit passed, the COMMIT write returned 0 to 3 bytes %0d, %0d, %0d and %0d times",
             cut_returned.sum(), cut_returned[0], cut_returned[1], cut_returned[2], cut_returned[3]);
    cut_returned = '{default: 0};
  endtask

  // Both resets fall together in each clk cycle of a COMMIT write of k = 0,
  // from three ring_clk periods before its address byte arrives. The ring
  // registers lose the commit, and the core waits for the reset values, so
  // chunk 0 runs under them and chunk 1 under the case's configuration.
  task automatic commit_both_resets(input int offsets);
    bit         stopped;
    int         apply;
    logic [7:0] commit_value;

    start_case("short16");
    clear_outputs();
    for (int offset = 0; offset < offsets; offset++) begin
      real   arrival;
      string where = $sformatf("both resets %0d cycles into a COMMIT write", offset);

      frame_add(1'b1, REG_K_LO, 8'h00);
      frame_add(1'b1, REG_K_HI, 8'h00);
      ring_transfer();
      send_commit_frame(arrival);
      #(arrival - 3.0 * RING_PERIOD + offset * clk_period - $realtime);
      pulse_reset(1'b1, 1'b1, 1'b0, '{default: 0, flit: '0}, 1'b0);
      ring_tick(RING_RETURN + 8);
      while ($realtime < arrival + 12.0 * RING_PERIOD)
        ring_tick();
      check_cut_commit(arrival, where);
      wait_in_ready(where);
      expect_register_values(where);

      commit_poll(commit_value);
      read_apply(apply);
      if (commit_value !== 8'h00 || apply != 0)
        fail($sformatf("%s: COMMIT reads %02h and APPLY %0d after the reset values landed, expected 00 and 0",
                       where, commit_value, apply));
      clear_accepted();
      send_enable = 1'b1;
      expect_all_sent(0, 1);
      queue_chunk(0);
      wait_input(-1, stopped);
      drain_outputs();

      commit_expect(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, 1);
      expect_from_case(1, 2);
      queue_chunk(1);
      wait_input(-1, stopped);
      drain_outputs();
    end
    check_status(8'h00, 16'h0000, "after both resets across a commit");
    $display("resets: %0d pairs of resets across a commit passed, the COMMIT write returned 0 to 3 bytes %0d, %0d, %0d and %0d times",
             offsets, cut_returned[0], cut_returned[1], cut_returned[2], cut_returned[3]);
    cut_returned = '{default: 0};
  endtask

  // rst_n falls again in each clk cycle of the configuration resend that
  // follows a core reset. Input starts as soon as in_ready rises, and two
  // chunks of short16 must run under its own configuration, the last one
  // committed.
  task automatic resend_resets(input int offsets);
    bit         stopped;
    int         apply;
    logic [7:0] commit_value;

    load_case("short16");
    commit_config(stim[0].k, stim[0].chunk_log2, stim[0].mask, 0, 0, apply, commit_value);
    for (int offset = 0; offset < offsets; offset++) begin
      pulse_reset(1'b1, 1'b0, 1'b0, '{default: 0, flit: '0});
      repeat (offset) @(posedge clk);
      #0.3;
      pulse_reset(1'b1, 1'b0, 1'b0, '{default: 0, flit: '0});
      wait_in_ready($sformatf("a core reset %0d cycles after the previous one", offset));

      clear_accepted();
      expect_from_case(0, 2);
      send_enable = 1'b1;
      drive_case(1, 2, -1, stopped);
      drain_outputs();
      ring_expect(REG_COMMIT, 8'h00, $sformatf("after a core reset %0d cycles into the resend", offset));
    end
    $display("resets: %0d core resets across the resend passed", offsets);
  endtask

  task automatic run_resets();
    send_order = ORDER_RANDOM;
    send_idle_percent = 10;
    ready_percent = 80;
    watchdog = 1000000;
    workload_resets();
    random_resets();
    send_idle_percent = 0;
    ready_percent = 100;
    commit_resets(84);
    commit_ring_resets();
    commit_both_resets(110);
    resend_resets(48);
  endtask

  task automatic run_commit_cut();
    watchdog = 400000;
    start_case("short16");
    commit_resets(84);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    longint start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period);
    if ($value$plusargs("peer_allowance=%d", allowance_limit)) begin
      allowance_fault = 1'b1;
      $display("fault run: %0d flits allowed after in_peer_ready falls, against %0d",
               allowance_limit, PEER_ALLOWANCE);
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    case (test_name)
      "workload":   run_workload();
      "random_a":   run_random("random_a");
      "random_b":   run_random("random_b");
      "lead":       run_lead();
      "turns":      run_turns();
      "single":     run_single();
      "crowded":    run_datapath();
      "short":      run_short();
      "ring":       run_ring();
      "parity":     run_parity();
      "kchange":    run_kchange();
      "mask":       run_mask();
      "resets":     run_resets();
      "commit_cut": run_commit_cut();
      default:      run_case(test_name);
    endcase

    if (compared_total == 0)
      fail("no output flit was compared");
    $display("test %s: %0d output flits compared in %0d cycles", test_name, compared_total, cycle);
    allowance_report();
    if (allowance_fault && !failed)
      $display("fault run: no check fired with %0d flits allowed", allowance_limit);
    else if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
