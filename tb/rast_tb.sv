// ============================================================================
// rast_tb.sv
// Top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module rast_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int MAX_LINES       = 2048;
  localparam int MAX_VARIANTS    = 8192;
  localparam int MAX_WORDS       = 32768;
  localparam int MAX_COMMITS     = 256;
  localparam int MAX_GROUPS      = 64;
  localparam int MAX_RATES       = 32;
  localparam int WORD_W          = 471;
  localparam int ERROR_LIMIT     = 10;
  localparam int AXI_TIMEOUT     = 20000;
  localparam int STALL_LIMIT     = 6000;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STAGE0 = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h040;
  localparam logic [31:0] ID_VALUE    = 32'h4852_4153;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int READ_OLD     = 0;
  localparam int READ_EITHER  = 1;
  localparam int READ_NONE    = 2;

  localparam int STREAM_PRIM   = 0;
  localparam int STREAM_READY  = 1;
  localparam int STREAM_WRITE  = 2;
  localparam int STREAM_READ   = 3;
  localparam int STREAM_TEST   = 4;
  localparam int STREAM_SCENARIO = 5;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic           clk;
  logic           rst_n;
  logic           prim_valid;
  logic           prim_ready;
  logic [23:0]    prim_x0;
  logic [23:0]    prim_y0;
  logic [23:0]    prim_x1;
  logic [23:0]    prim_y1;
  logic [11:0]    prim_half_width;
  logic [5:0]     prim_profile;
  logic [13:0]    prim_line_id;
  logic [255:0]   cov_pixel;
  logic [191:0]   cov_origin;
  logic [7:0]     cov_mask;
  logic [13:0]    cov_line_id;
  logic           cov_last;
  logic           cov_valid;
  logic           cov_ready;
  logic           aclk;
  logic           aresetn;
  logic [11:0]    axi_awaddr;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [1:0]     axi_bresp;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [11:0]    axi_araddr;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_rvalid;
  logic           axi_rready;
  logic           scan_en;
  logic [40:0]    scan_in;
  logic [40:0]    scan_out;

  rast dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_x0         (prim_x0),
    .prim_y0         (prim_y0),
    .prim_x1         (prim_x1),
    .prim_y1         (prim_y1),
    .prim_half_width (prim_half_width),
    .prim_profile    (prim_profile),
    .prim_line_id    (prim_line_id),
    .cov_pixel       (cov_pixel),
    .cov_origin      (cov_origin),
    .cov_mask        (cov_mask),
    .cov_line_id     (cov_line_id),
    .cov_last        (cov_last),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [WORD_W-1:0] cov_word;
  assign cov_word = {cov_pixel, cov_origin, cov_mask, cov_line_id, cov_last};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk toggles on every rising clk edge, so its rising edges fall on the
  // even clk edges, counting the first clk edge as edge 0.
  real period_ns;
  int  period_ps;
  real high_ns;
  real low_ns;

  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.90909;
    period_ps = int'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk  = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Line entry:    {flags, group, version count, first version, variant base, prim}
  // Variant entry: {word count, first word}
  // Commit entry:  {flags, group, version, profile, row}
  // Rate entry:    {flag, ready check, group, clocks, label}
  logic [175:0]  line_mem    [MAX_LINES];
  logic [31:0]   variant_mem [MAX_VARIANTS];
  logic [471:0]  word_mem    [MAX_WORDS];
  logic [287:0]  commit_mem  [MAX_COMMITS];
  logic [161:0]  rate_mem    [MAX_RATES];

  int            num_lines;
  int            num_commits;
  int            num_rates;
  int            group_first [MAX_GROUPS];
  int            group_end   [MAX_GROUPS];

  function automatic int line_profile(int index);
    return int'(line_mem[index][19:14]);
  endfunction

  function automatic int line_group(int index);
    return int'(line_mem[index][167:160]);
  endfunction

  function automatic logic [63:0] line_versions(int index);
    int first;
    int count;
    first = int'(line_mem[index][151:144]);
    count = int'(line_mem[index][159:152]);
    return ((64'd1 << count) - 64'd1) << first;
  endfunction

  function automatic int variant_of(int index, int version);
    return int'(line_mem[index][143:128]) + version - int'(line_mem[index][151:144]);
  endfunction

  function automatic int variant_start(int variant);
    return int'(variant_mem[variant][15:0]);
  endfunction

  function automatic int variant_count(int variant);
    return int'(variant_mem[variant][31:16]);
  endfunction

  function automatic int commit_profile(int slot);
    return int'(commit_mem[slot][261:256]);
  endfunction

  function automatic int commit_version(int slot);
    return int'(commit_mem[slot][271:264]);
  endfunction

  function automatic int commit_group(int slot);
    return int'(commit_mem[slot][279:272]);
  endfunction

  function automatic int rate_group_of(int slot);
    return int'(rate_mem[slot][159:152]);
  endfunction

  function automatic int rate_clocks(int slot);
    return int'(rate_mem[slot][151:128]);
  endfunction

  function automatic bit rate_ready_check(int slot);
    return rate_mem[slot][160];
  endfunction

  function automatic string rate_label(int slot);
    string label;
    logic [7:0] char;
    label = "";
    for (int position = 15; position >= 0; position--) begin
      char = rate_mem[slot][8*position +: 8];
      if (char != 8'd0)
        label = {label, string'(char)};
    end
    return label;
  endfunction

  function automatic int commit_in_group(int group, int nth);
    int seen;
    seen = 0;
    for (int slot = 0; slot < num_commits; slot++) begin
      if (commit_group(slot) == group) begin
        if (seen == nth)
          return slot;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int lowest_version(logic [63:0] mask);
    for (int version = 0; version < 64; version++)
      if (mask[version])
        return version;
    return -1;
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  string         test_name;
  int            seed;
  int            max_cycles;
  int            workload_gap;
  int            rate_gap;
  int            errors;
  bit            stop_now;
  bit            armed;
  int            edge_count;
  logic [31:0]   rng_state [8];

  function automatic int unsigned draw(int stream, int unsigned range);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return (range == 0) ? x : x % range;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, edge_count, text);
    errors++;
    if (errors >= ERROR_LIMIT)
      stop_now = 1'b1;
  endfunction

  function automatic void note(string text);
    $display("NOTE %s cycle %0d: %s", test_name, edge_count, text);
  endfunction

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  // Accepted lines in port order, with the profile versions each may use
  int            acc_line    [MAX_LINES];
  logic [63:0]   acc_cand    [MAX_LINES];
  int            acc_edge    [MAX_LINES];
  int            acc_head;
  int            acc_tail;
  int            head_word;
  logic [63:0]   head_cand;
  int            accepted_count;
  int            last_accept_edge;
  int            last_accept_profile;

  // Profile versions a line accepted now may use
  logic [63:0]   cand        [64];
  logic [63:0]   excluded    [64];

  // Output statistics
  int            words_seen;
  longint        stamps_seen;
  int            first_word_edge;
  int            last_word_edge;
  realtime       first_word_time;
  realtime       last_word_time;
  int            quiet_edges;
  bit            check_bubbles;
  int            bubble_edges;

  // Port history
  logic          prev_rst_n;
  logic          prev_aresetn;
  bit            prev_cov_hold;
  logic [WORD_W-1:0] prev_cov_word;
  int            offered_at_reset;
  int            offered_after_reset;
  int            core_resets_seen;
  int            prim_full_edges;
  int            accepted_at_full;
  bit            measure_ready;
  int            ready_edges;
  int            ready_low_edges;

  // Rate group under measurement
  int            rate_group;
  int            rate_words;
  int            rate_first_edge;
  int            rate_last_edge;
  int            rate_ready_low;

  // AXI write channel
  bit            aw_taken;
  bit            w_taken;
  bit            wr_pending;
  logic [11:0]   wr_addr;
  logic [31:0]   wr_data;
  logic [3:0]    wr_strb;
  int            wr_edge;
  bit            wr_is_commit;
  bit            prev_b_hold;
  logic [1:0]    prev_bresp;

  // AXI read channel
  bit            rd_pending;
  logic [11:0]   rd_addr;
  int            rd_edge;
  int            rd_mode;
  logic [1:0]    rd_resp;
  logic [31:0]   rd_old;
  logic [31:0]   rd_new;
  logic [31:0]   rd_care_old;
  logic [31:0]   rd_care_new;
  bit            prev_r_hold;
  logic [31:0]   prev_rdata;
  logic [1:0]    prev_rresp;

  // Register model
  logic [31:0]   stage_val   [8];
  logic [3:0]    stage_known [8];
  logic [5:0]    commit_val;
  bit            commit_known;
  bit            status_known;

  // Profile commits
  int            commit_slot;
  int            cm_profile;
  int            cm_version;
  logic [63:0]   cm_prev;
  bit            cm_reset_hold;
  int            commit_hs_count;
  int            commit_hs_edge;
  int            commit_b_count;
  int            commit_b_edge;
  int            ambiguous_commits;
  int            commits_in_reset;
  int            same_edge_races;
  int            same_edge_reads;
  int            axi_offered_after_reset;
  int            axi_resets_seen;

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int            send_head;
  int            send_tail;
  int            gap_max;
  int            gap_left;
  int            prim_index;
  int            ready_mode;
  int            ready_low_permille;

  logic [31:0]   shadow_val   [8];
  logic [3:0]    shadow_known [8];

  // ==========================================================================
  // Monitor: core side
  // ==========================================================================

  function automatic logic [31:0] byte_mask(logic [3:0] bytes);
    return {{8{bytes[3]}}, {8{bytes[2]}}, {8{bytes[1]}}, {8{bytes[0]}}};
  endfunction

  function automatic void show_word(string label, logic [WORD_W-1:0] word);
    $display("  %s last %0d line_id %h mask %b", label, word[0], word[14:1], word[22:15]);
    $display("  %s origin %h", label, word[214:23]);
    $display("  %s pixel  %h", label, word[470:215]);
  endfunction

  function automatic void accept_line(int now);
    int          index;
    int          profile;
    logic [63:0] usable;
    index = prim_index;
    if (index < 0 || index >= num_lines) begin
      fail($sformatf("primitive accepted with no bench line on the port (index %0d)", index));
      return;
    end
    if ({prim_x0, prim_y0, prim_x1, prim_y1, prim_half_width, prim_profile, prim_line_id}
        != line_mem[index][127:0])
      fail($sformatf("bench drove line %0d with a wrong payload", index));
    profile = line_profile(index);
    usable  = cand[profile] & ~excluded[profile] & line_versions(index);
    if (usable == 64'd0) begin
      fail($sformatf("line %0d (profile %0d) accepted with profile versions %h, vectors hold %h",
                     index, profile, cand[profile], line_versions(index)));
      usable = line_versions(index);
    end
    acc_line[acc_tail] = index;
    acc_cand[acc_tail] = usable;
    acc_edge[acc_tail] = now;
    acc_tail++;
    accepted_count++;
    last_accept_edge    = now;
    last_accept_profile = profile;
  endfunction

  function automatic void check_word(int now, logic [WORD_W-1:0] seen);
    int          index;
    int          profile;
    int          variant;
    int          start;
    int          count;
    int          lowest;
    logic [63:0] matching;
    logic [63:0] dropped;
    logic [WORD_W-1:0] expected;

    words_seen++;
    stamps_seen += $countones(seen[22:15]);
    if (first_word_edge < 0) begin
      first_word_edge = now;
      first_word_time = $realtime;
    end
    last_word_edge = now;
    last_word_time = $realtime;

    if (acc_head == acc_tail) begin
      fail("coverage word with no accepted line outstanding");
      show_word("seen    ", seen);
      stop_now = 1'b1;
      return;
    end

    index   = acc_line[acc_head];
    profile = line_profile(index);
    if (head_word == 0)
      head_cand = acc_cand[acc_head] & ~excluded[profile];

    matching = 64'd0;
    for (int version = 0; version < 64; version++) begin
      if (head_cand[version]) begin
        variant = variant_of(index, version);
        start   = variant_start(variant);
        count   = variant_count(variant);
        if (head_word < count && word_mem[start + head_word][WORD_W-1:0] == seen)
          matching[version] = 1'b1;
      end
    end

    if (matching == 64'd0) begin
      fail($sformatf("word %0d of line %0d (line_id %h, profile %0d, versions %h) differs",
                     head_word, index, line_mem[index][13:0], profile, head_cand));
      lowest  = lowest_version(head_cand);
      if (lowest >= 0) begin
        variant = variant_of(index, lowest);
        if (head_word < variant_count(variant)) begin
          expected = word_mem[variant_start(variant) + head_word][WORD_W-1:0];
          show_word("expected", expected);
        end else begin
          $display("  expected no further word, line has %0d", variant_count(variant));
        end
      end
      show_word("seen    ", seen);
      stop_now = 1'b1;
      return;
    end

    head_cand = matching;
    head_word++;
    if (line_group(index) == rate_group) begin
      if (rate_first_edge < 0)
        rate_first_edge = now;
      rate_last_edge = now;
      rate_words++;
    end
    if (seen[0]) begin
      // A line's words settle which commit it saw; later lines of the same
      // profile may not go back to an older or a rejected version.
      lowest  = lowest_version(matching);
      dropped = (acc_cand[acc_head] & ~matching) | ((64'd1 << lowest) - 64'd1);
      excluded[profile] |= dropped;
      cand[profile]     &= ~dropped;
      acc_head++;
      head_word = 0;
    end
  endfunction

  function automatic void core_edge(int now);
    bit reset_start;
    bit reset_end;
    reset_start = !rst_n && prev_rst_n;
    reset_end   = rst_n && !prev_rst_n;

    if (reset_start) begin
      core_resets_seen++;
      if (prim_valid)
        offered_at_reset++;
    end
    if (reset_end && prim_valid)
      offered_after_reset++;

    if (!rst_n) begin
      if (prim_ready !== 1'b0)
        fail("prim_ready not low while rst_n is low");
      if (cov_valid !== 1'b0)
        fail("cov_valid not low while rst_n is low");
      acc_head      = acc_tail;
      head_word     = 0;
      prev_cov_hold = 1'b0;
      quiet_edges   = 0;
      if (cm_reset_hold && wr_pending && wr_is_commit && axi_bvalid)
        fail("B response of a commit written during the core reset given before the reset ended");
    end else begin
      cm_reset_hold = 1'b0;
      if ($isunknown(prim_ready) || $isunknown(cov_valid))
        fail("prim_ready or cov_valid unknown after reset");
      if (prev_cov_hold) begin
        if (!cov_valid)
          fail("cov_valid dropped before its handshake");
        else if (cov_word != prev_cov_word)
          fail("cov_ payload changed while cov_valid waited for cov_ready");
      end
      if (prim_valid && !prim_ready) begin
        if (prim_full_edges == 0)
          accepted_at_full = accepted_count;
        prim_full_edges++;
        if (prim_index >= 0 && prim_index < num_lines && line_group(prim_index) == rate_group)
          rate_ready_low++;
      end
      if (prim_valid && prim_ready)
        accept_line(now);
      if (cov_valid && cov_ready) begin
        check_word(now, cov_word);
        quiet_edges = 0;
      end else if (acc_head != acc_tail && cov_ready) begin
        if (check_bubbles && first_word_edge >= 0) begin
          if (bubble_edges == 0)
            fail($sformatf("no coverage word with cov_ready high and %0d lines outstanding",
                           acc_tail - acc_head));
          bubble_edges++;
        end
        quiet_edges++;
        if (quiet_edges == STALL_LIMIT) begin
          fail($sformatf("no coverage word for %0d cycles with %0d lines outstanding",
                         STALL_LIMIT, acc_tail - acc_head));
          stop_now = 1'b1;
        end
      end else begin
        quiet_edges = 0;
      end
      prev_cov_hold = cov_valid && !cov_ready;
      prev_cov_word = cov_word;
    end

    if (measure_ready) begin
      ready_edges++;
      if (!cov_ready)
        ready_low_edges++;
    end
    prev_rst_n = rst_n;
  endfunction

  // ==========================================================================
  // Monitor: AXI4-Lite side
  // ==========================================================================

  function automatic int stage_of(logic [11:0] addr);
    if (addr[11:5] == ADDR_STAGE0[11:5] && addr[1:0] == 2'b00)
      return int'(addr[4:2]);
    return -1;
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_COMMIT || stage_of(addr) >= 0;
  endfunction

  function automatic void capture_read(int now, logic [11:0] addr);
    int stage;
    stage       = stage_of(addr);
    rd_addr     = addr;
    rd_edge     = now;
    rd_resp     = RESP_OKAY;
    rd_mode     = READ_OLD;
    rd_old      = 32'd0;
    rd_new      = 32'd0;
    rd_care_old = 32'hFFFF_FFFF;
    rd_care_new = 32'hFFFF_FFFF;

    if (addr == ADDR_ID) begin
      rd_old = ID_VALUE;
    end else if (addr == ADDR_STATUS) begin
      if (wr_pending && wr_is_commit) begin
        if (cm_reset_hold && now - wr_edge >= 4) begin
          rd_old = 32'd1;
        end else begin
          rd_care_old = 32'hFFFF_FFFE;
        end
      end else if (!status_known) begin
        rd_care_old = 32'hFFFF_FFFE;
      end
    end else if (addr == ADDR_COMMIT) begin
      rd_old      = {26'd0, commit_val};
      rd_care_old = commit_known ? 32'hFFFF_FFFF : 32'h0000_0000;
      if (wr_pending && wr_addr == ADDR_COMMIT) begin
        rd_mode     = READ_EITHER;
        rd_new      = {26'd0, wr_data[5:0]};
      end
    end else if (stage >= 0) begin
      rd_old      = stage_val[stage];
      rd_care_old = byte_mask(stage_known[stage]);
      if (wr_pending && wr_addr == addr) begin
        rd_mode     = READ_EITHER;
        rd_new      = (stage_val[stage] & ~byte_mask(wr_strb)) | (wr_data & byte_mask(wr_strb));
        rd_care_new = byte_mask(stage_known[stage] | wr_strb);
      end
    end else begin
      rd_resp = RESP_SLVERR;
      rd_mode = READ_NONE;
    end
  endfunction

  function automatic void check_read(logic [31:0] data, logic [1:0] resp);
    bit old_ok;
    bit new_ok;
    if (resp != rd_resp) begin
      fail($sformatf("read of %h answered with RRESP %b, expected %b", rd_addr, resp, rd_resp));
      return;
    end
    if (rd_mode == READ_NONE)
      return;
    old_ok = ((data ^ rd_old) & rd_care_old) == 32'd0;
    new_ok = rd_mode == READ_EITHER && ((data ^ rd_new) & rd_care_new) == 32'd0;
    if (!old_ok && !new_ok) begin
      if (rd_mode == READ_EITHER)
        fail($sformatf("read of %h returned %h, expected %h or %h (care %h, %h)",
                       rd_addr, data, rd_old, rd_new, rd_care_old, rd_care_new));
      else
        fail($sformatf("read of %h returned %h, expected %h (care %h)",
                       rd_addr, data, rd_old, rd_care_old));
    end
  endfunction

  function automatic void write_handshake(int now);
    int          slot;
    int          profile;
    logic [255:0] row;
    bit          row_known;
    wr_pending   = 1'b1;
    wr_edge      = now;
    wr_is_commit = wr_addr == ADDR_COMMIT && wr_strb[0];
    if (rd_pending && rd_edge == now && rd_addr == wr_addr && mapped(wr_addr))
      same_edge_reads++;
    if (!wr_is_commit)
      return;

    slot    = commit_slot;
    profile = int'(wr_data[5:0]);
    if (slot < 0 || slot >= num_commits || commit_profile(slot) != profile) begin
      fail($sformatf("commit to profile %0d does not match bench commit %0d", profile, slot));
      return;
    end
    row_known = 1'b1;
    for (int word = 0; word < 8; word++) begin
      row[32*word +: 32] = stage_val[word];
      if (stage_known[word] != 4'hF)
        row_known = 1'b0;
    end
    if (!row_known || row != commit_mem[slot][255:0])
      fail($sformatf("staging words do not hold the row of bench commit %0d", slot));

    cm_profile    = profile;
    cm_version    = commit_version(slot);
    cm_prev       = cand[profile];
    cand[profile] = 64'd1 << cm_version;
    cm_reset_hold = !rst_n;
    if (!rst_n)
      commits_in_reset++;
    commit_hs_count++;
    commit_hs_edge = now;
    if (last_accept_edge == now && last_accept_profile == profile)
      same_edge_races++;
  endfunction

  function automatic void write_response(int now, logic [1:0] resp);
    int stage;
    stage = stage_of(wr_addr);
    if (wr_addr == ADDR_ID || wr_addr == ADDR_STATUS) begin
      if (resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("write to read-only %h answered with BRESP %b", wr_addr, resp));
    end else if (!mapped(wr_addr)) begin
      if (resp != RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered with BRESP %b, expected SLVERR", wr_addr, resp));
    end else begin
      if (resp != RESP_OKAY)
        fail($sformatf("write to %h answered with BRESP %b, expected OKAY", wr_addr, resp));
      if (stage >= 0) begin
        stage_val[stage]   = (stage_val[stage] & ~byte_mask(wr_strb)) | (wr_data & byte_mask(wr_strb));
        stage_known[stage] = stage_known[stage] | wr_strb;
      end else if (wr_is_commit) begin
        commit_val    = wr_data[5:0];
        commit_known  = 1'b1;
        status_known  = 1'b1;
        commit_b_count++;
        commit_b_edge = now;
      end
    end
    wr_pending   = 1'b0;
    wr_is_commit = 1'b0;
    aw_taken     = 1'b0;
    w_taken      = 1'b0;
  endfunction

  function automatic void axi_reset_effects();
    int stage;
    if (wr_pending && wr_is_commit) begin
      // A commit cut off before its response may or may not have been
      // applied, so the lines after its handshake may use either row.
      cand[cm_profile] |= cm_prev;
      for (int entry = acc_head; entry < acc_tail; entry++) begin
        if (line_profile(acc_line[entry]) == cm_profile && acc_edge[entry] > wr_edge
            && !(entry == acc_head && head_word > 0))
          acc_cand[entry] |= cm_prev & line_versions(acc_line[entry]);
      end
      status_known = 1'b0;
      ambiguous_commits++;
    end
    if (wr_pending) begin
      stage = stage_of(wr_addr);
      if (stage >= 0)
        stage_known[stage] &= ~wr_strb;
    end
    commit_known  = 1'b0;
    aw_taken      = 1'b0;
    w_taken       = 1'b0;
    wr_pending    = 1'b0;
    wr_is_commit  = 1'b0;
    rd_pending    = 1'b0;
    prev_b_hold   = 1'b0;
    prev_r_hold   = 1'b0;
    cm_reset_hold = 1'b0;
  endfunction

  function automatic void axi_edge(int now);
    bit b_fire;
    bit r_fire;
    if (!aresetn) begin
      if (prev_aresetn)
        axi_resets_seen++;
      axi_reset_effects();
      prev_aresetn = aresetn;
      return;
    end
    if (!prev_aresetn && (axi_arvalid || axi_awvalid || axi_wvalid))
      axi_offered_after_reset++;
    prev_aresetn = aresetn;

    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("AXI4-Lite ready or valid output unknown after reset");

    // Responses need a request
    if (axi_bvalid && !wr_pending)
      fail("BVALID with no write whose address and data were both taken");
    if (axi_rvalid && !rd_pending)
      fail("RVALID with no read outstanding");

    // Valid held with a stable payload
    if (prev_b_hold && (!axi_bvalid || axi_bresp != prev_bresp))
      fail("BVALID dropped or BRESP changed before the B handshake");
    if (prev_r_hold && (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp))
      fail("RVALID dropped or R payload changed before the R handshake");

    // Read channel
    r_fire = axi_rvalid && axi_rready && rd_pending;
    if (r_fire) begin
      check_read(axi_rdata, axi_rresp);
      rd_pending = 1'b0;
    end
    if (axi_arvalid && axi_arready) begin
      if (rd_pending)
        fail("AR accepted while a read is outstanding");
      capture_read(now, axi_araddr);
      rd_pending = 1'b1;
    end

    // Write channel
    b_fire = axi_bvalid && axi_bready && wr_pending;
    if (b_fire)
      write_response(now, axi_bresp);
    if (axi_awvalid && axi_awready) begin
      if (aw_taken)
        fail("AW accepted while an earlier write awaits its B response");
      aw_taken = 1'b1;
      wr_addr  = axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      if (w_taken)
        fail("W accepted while an earlier write awaits its B response");
      w_taken = 1'b1;
      wr_data = axi_wdata;
      wr_strb = axi_wstrb;
    end
    if (aw_taken && w_taken && !wr_pending)
      write_handshake(now);

    prev_b_hold = axi_bvalid && !axi_bready;
    prev_bresp  = axi_bresp;
    prev_r_hold = axi_rvalid && !axi_rready;
    prev_rdata  = axi_rdata;
    prev_rresp  = axi_rresp;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin : monitor
    int now;
    now = edge_count;
    edge_count = edge_count + 1;
    if (!armed && !rst_n && !aresetn)
      armed = 1'b1;
    if (armed) begin
      if (!aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("AXI4-Lite ready or valid output not low while aresetn is low");
      core_edge(now);
      if (now % 2 == 0)
        axi_edge(now);
    end
  end

  // ==========================================================================
  // Primitive driver
  // ==========================================================================

  always @(posedge clk) begin : prim_driver
    bit fire;
    fire = prim_valid && prim_ready && rst_n;
    if (fire) begin
      send_head = send_head + 1;
      gap_left  = (gap_max > 0) ? int'(draw(STREAM_PRIM, gap_max + 1)) : 0;
    end
    if (prim_valid && !fire) begin
      // hold the offered line until it is taken
    end else if (send_head < send_tail && gap_left == 0) begin
      prim_index      <= send_head;
      prim_valid      <= 1'b1;
      {prim_x0, prim_y0, prim_x1, prim_y1, prim_half_width, prim_profile, prim_line_id}
                      <= line_mem[send_head][127:0];
    end else begin
      if (gap_left > 0)
        gap_left = gap_left - 1;
      prim_index      <= -1;
      prim_valid      <= 1'b0;
      {prim_x0, prim_y0, prim_x1, prim_y1}
                      <= {draw(STREAM_PRIM, 0), draw(STREAM_PRIM, 0), draw(STREAM_PRIM, 0)};
      {prim_half_width, prim_profile, prim_line_id}
                      <= draw(STREAM_PRIM, 0);
    end
  end

  always @(posedge clk) begin : ready_driver
    case (ready_mode)
      READY_RANDOM: cov_ready <= int'(draw(STREAM_READY, 1000)) >= ready_low_permille;
      READY_LOW:    cov_ready <= 1'b0;
      default:      cov_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  // A nonblocking assignment in an initial process runs as a blocking one
  // under Verilator, so the stimulus below changes inputs only on the
  // falling clk edge. Every wait returns on a falling edge, where monitor and
  // driver state is also read.
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic send_group(int group);
    send_tail = group_end[group];
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (send_head < send_tail && waited < limit && !stop_now);
    if (send_head < send_tail)
      fail($sformatf("lines not accepted within %0d cycles (%0d of %0d)", limit, send_head, send_tail));
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while ((send_head < send_tail || acc_head != acc_tail) && waited < limit && !stop_now);
    if (send_head < send_tail || acc_head != acc_tail) begin
      fail($sformatf("lines not finished within %0d cycles (%0d sent of %0d, %0d lines without all words)",
                     limit, send_head, send_tail, acc_tail - acc_head));
      stop_now = 1'b1;
    end
  endtask

  task automatic wait_commit_handshake(int count, int limit);
    int waited;
    waited = 0;
    while (commit_hs_count < count && waited < limit && !stop_now) begin
      @(negedge clk);
      waited++;
    end
    if (commit_hs_count < count)
      fail($sformatf("commit write not taken within %0d cycles", limit));
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic write_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_awaddr  = 12'(draw(STREAM_WRITE, 0));
    axi_wdata   = draw(STREAM_WRITE, 0);
    axi_wstrb   = 4'(draw(STREAM_WRITE, 0));
  endtask

  task automatic read_idle();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    axi_araddr  = 12'(draw(STREAM_READ, 0));
  endtask

  // One write. Returns ok = 0 when aresetn cut it off.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output logic [1:0] resp, output bit ok, output bit taken);
    int step;
    int held;
    bit aw_done;
    bit w_done;
    step    = 0;
    held    = 0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ok      = 1'b0;
    taken   = 1'b0;
    resp    = 2'b11;
    forever begin
      axi_awvalid = !aw_done && step >= aw_delay;
      axi_awaddr  = (!aw_done && step >= aw_delay) ? addr : 12'(draw(STREAM_WRITE, 0));
      axi_wvalid  = !w_done && step >= w_delay;
      axi_wdata   = (!w_done && step >= w_delay) ? data : draw(STREAM_WRITE, 0);
      axi_wstrb   = (!w_done && step >= w_delay) ? strb : 4'(draw(STREAM_WRITE, 0));
      axi_bready  = held >= b_delay;
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge clk);
        write_idle();
        return;
      end
      if (axi_awvalid && axi_awready)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready)
        w_done = 1'b1;
      taken = aw_done && w_done;
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        ok   = 1'b1;
        break;
      end
      if (axi_bvalid)
        held++;
      step++;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not answered within %0d aclk cycles", addr, AXI_TIMEOUT));
        stop_now = 1'b1;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    write_idle();
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int step;
    int held;
    bit ar_done;
    step    = 0;
    held    = 0;
    ar_done = 1'b0;
    ok      = 1'b0;
    data    = 32'd0;
    resp    = 2'b11;
    forever begin
      axi_arvalid = !ar_done && step >= ar_delay;
      axi_araddr  = (!ar_done && step >= ar_delay) ? addr : 12'(draw(STREAM_READ, 0));
      axi_rready  = held >= r_delay;
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge clk);
        read_idle();
        return;
      end
      if (axi_arvalid && axi_arready)
        ar_done = 1'b1;
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        ok   = 1'b1;
        break;
      end
      if (axi_rvalid)
        held++;
      step++;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not answered within %0d aclk cycles", addr, AXI_TIMEOUT));
        stop_now = 1'b1;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    read_idle();
  endtask

  task automatic read_reg(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    axi_read(addr, int'(draw(STREAM_READ, 2)), int'(draw(STREAM_READ, 3)), data, resp, ok);
  endtask

  task automatic stage_write(input int word, input logic [31:0] data, input logic [3:0] strb,
                             output bit ok);
    logic [1:0] resp;
    bit         taken;
    axi_write(ADDR_STAGE0 + 12'(4 * word), data, strb, int'(draw(STREAM_WRITE, 3)),
              int'(draw(STREAM_WRITE, 3)), int'(draw(STREAM_WRITE, 3)), resp, ok, taken);
    if (ok && resp == RESP_OKAY) begin
      shadow_val[word]   = (shadow_val[word] & ~byte_mask(strb)) | (data & byte_mask(strb));
      shadow_known[word] = shadow_known[word] | strb;
    end else begin
      shadow_known[word] = shadow_known[word] & ~strb;
    end
  endtask

  // Staging writes for a commit, only of the words that differ
  task automatic stage_entry(input int slot, output bit ok);
    logic [31:0] word_value;
    ok = 1'b1;
    for (int word = 0; word < 8 && ok; word++) begin
      word_value = commit_mem[slot][32*word +: 32];
      if (shadow_known[word] != 4'hF || shadow_val[word] != word_value)
        stage_write(word, word_value, 4'hF, ok);
    end
  endtask

  // The bench's own staging copy is dropped after writes that bypass it
  task automatic forget_staging();
    for (int word = 0; word < 8; word++)
      shadow_known[word] = 4'h0;
  endtask

  task automatic commit_write(input int slot, input int delay, output bit ok);
    logic [1:0]  resp;
    logic [31:0] data;
    bit          taken;
    data = {draw(STREAM_WRITE, 0)};
    data[5:0] = 6'(commit_profile(slot));
    commit_slot = slot;
    axi_write(ADDR_COMMIT, data, 4'b0001 | 4'(draw(STREAM_WRITE, 16)), delay, delay, 0,
              resp, ok, taken);
  endtask

  task automatic commit_entry(input int slot, output bit ok);
    stage_entry(slot, ok);
    if (ok)
      commit_write(slot, 0, ok);
  endtask

  task automatic load_group(int group);
    bit ok;
    for (int slot = 0; slot < num_commits; slot++) begin
      if (commit_group(slot) == group) begin
        commit_entry(slot, ok);
        if (!ok)
          fail($sformatf("initial commit %0d cut off", slot));
      end
    end
  endtask

  // Random register traffic until aresetn cuts it off or stop is set
  bit random_axi_stop;

  task automatic random_axi(input int commit_at, input int slot);
    bit          ok;
    int          op;
    int          count;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          taken;
    logic [11:0] addr;
    count = 0;
    ok    = 1'b1;
    while (ok && !random_axi_stop && !stop_now) begin
      op = int'(draw(STREAM_TEST, 4));
      if (count == commit_at && slot >= 0) begin
        commit_entry(slot, ok);
      end else if (op == 0) begin
        stage_write(int'(draw(STREAM_TEST, 8)), draw(STREAM_TEST, 0), 4'(draw(STREAM_TEST, 16)), ok);
      end else if (op == 1) begin
        axi_write(12'h100 + 12'(4 * draw(STREAM_TEST, 64)), draw(STREAM_TEST, 0), 4'hF,
                  0, 0, 0, resp, ok, taken);
      end else begin
        addr = (op == 2) ? ADDR_STAGE0 + 12'(4 * draw(STREAM_TEST, 8)) : ADDR_ID + 12'(4 * draw(STREAM_TEST, 2));
        axi_read(addr, int'(draw(STREAM_TEST, 3)), int'(draw(STREAM_TEST, 3)), data, resp, ok);
      end
      count++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int length);
    @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b0;
    repeat (length) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  endtask

  // Both resets from the current falling edge, each at its own minimum length
  task automatic both_resets_now();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The walker issues a beat every clock and the coverage FIFO is read every
  // clock, so lines inside the viewport sent back to back leave one word per
  // clock from the first word to the last.
  task automatic run_workload();
    ready_mode    = READY_HIGH;
    gap_max       = workload_gap;
    check_bubbles = 1'b1;
    send_group(group_last());
    wait_drained(40000);
    check_bubbles = 1'b0;
    if (bubble_edges > 0)
      fail($sformatf("%0d clocks without a word between the first and the last", bubble_edges));
  endtask

  task automatic run_backpressure();
    ready_low_permille = 300;
    ready_mode         = READY_RANDOM;
    measure_ready      = 1'b1;
    gap_max            = 1;
    send_group(group_last());
    wait_drained(40000);
    measure_ready      = 1'b0;
  endtask

  // Each rate group goes alone to an idle walker with cov_ready high. Its
  // clocks from the first word to the last must equal the figure in the
  // vectors, which allows one column and one beat a clock and no bubble
  // between lines.
  task automatic run_rates();
    int measured;
    for (int slot = 0; slot < num_rates && !stop_now; slot++) begin
      ready_mode      = READY_HIGH;
      gap_max         = rate_gap;
      rate_group      = rate_group_of(slot);
      rate_words      = 0;
      rate_first_edge = -1;
      rate_last_edge  = -1;
      rate_ready_low  = 0;
      send_group(rate_group);
      wait_drained(4 * rate_clocks(slot) + 4000);

      measured = (rate_first_edge < 0) ? 0 : rate_last_edge - rate_first_edge + 1;
      $display("FIGURE %s_clocks %0d", rate_label(slot), measured);
      if (measured != rate_clocks(slot))
        fail($sformatf("%s: %0d words in %0d clocks from the first to the last, %0d at the walker's rate",
                       rate_label(slot), rate_words, measured, rate_clocks(slot)));
      if (rate_ready_check(slot)) begin
        $display("FIGURE %s_ready_low %0d", rate_label(slot), rate_ready_low);
        if (rate_ready_low > 0)
          fail($sformatf("%s: prim_ready low in %0d clocks with a line offered",
                         rate_label(slot), rate_ready_low));
      end
    end
    rate_group = -1;
  endtask

  task automatic run_clipped();
    ready_mode = READY_HIGH;
    gap_max    = 0;
    send_group(0);
    wait_drained(40000);
    run_rates();
  endtask

  task automatic run_one_beat();
    ready_mode = READY_HIGH;
    gap_max    = 0;
    send_group(0);
    wait_drained(5000);
    ready_low_permille = 500;
    ready_mode         = READY_RANDOM;
    send_group(1);
    wait_drained(5000);
    run_rates();
    ready_mode = READY_HIGH;
  endtask

  task automatic run_profile_race();
    int slot;
    bit ok;
    for (int group = 1; group <= 8 && !stop_now; group++) begin
      slot = commit_in_group(group, 0);
      gap_max = (group % 2 == 1) ? 0 : 3;
      if (group <= 4) begin
        ready_mode = READY_HIGH;
      end else if (group <= 6) begin
        ready_low_permille = 300;
        ready_mode         = READY_RANDOM;
      end else begin
        ready_mode = READY_LOW;
      end
      stage_entry(slot, ok);
      fork
        begin
          cycles(int'(draw(STREAM_TEST, 12)));
          commit_write(slot, 0, ok);
        end
        begin
          send_group(group);
          wait_sent(4000);
        end
        begin
          if (group > 6) begin
            cycles(150);
            ready_mode = READY_HIGH;
          end
        end
      join
    end
    ready_mode = READY_HIGH;
    wait_drained(10000);
    note($sformatf("%0d lines of the committed profile accepted at a commit's handshake edge",
                   same_edge_races));
    if (same_edge_races == 0)
      fail("no line of the committed profile met a commit handshake at the same edge");
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          taken;
    int          slot;
    logic [11:0] unmapped [10];

    ready_mode = READY_HIGH;
    gap_max    = 1;
    send_group(0);

    // Every register after the initial commits
    read_reg(ADDR_ID);
    read_reg(ADDR_STATUS);
    read_reg(ADDR_COMMIT);
    for (int word = 0; word < 8; word++)
      read_reg(ADDR_STAGE0 + 12'(4 * word));

    // Full writes in every channel order, with B and R backpressure
    for (int word = 0; word < 8; word++) begin
      axi_write(ADDR_STAGE0 + 12'(4 * word), draw(STREAM_TEST, 0), 4'hF,
                word % 4, (word / 2) % 4, word % 6, resp, ok, taken);
      axi_read(ADDR_STAGE0 + 12'(4 * word), word % 3, (7 - word) % 6, data, resp, ok);
    end

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(ADDR_STAGE0 + 12'(4 * (strobe % 8)), draw(STREAM_TEST, 0), 4'(strobe),
                0, 0, 0, resp, ok, taken);
      read_reg(ADDR_STAGE0 + 12'(4 * (strobe % 8)));
    end

    // Unmapped addresses and read-only registers
    unmapped = '{12'h008, 12'h010, 12'h01C, 12'h044, 12'h048, 12'h07C, 12'h0FC, 12'h120, 12'h840, 12'hFFC};
    for (int entry = 0; entry < 10; entry++) begin
      axi_write(unmapped[entry], draw(STREAM_TEST, 0), 4'hF, entry % 3, (entry + 1) % 3, 0,
                resp, ok, taken);
      read_reg(unmapped[entry]);
    end
    axi_write(ADDR_ID, draw(STREAM_TEST, 0), 4'hF, 0, 0, 0, resp, ok, taken);
    axi_write(ADDR_STATUS, draw(STREAM_TEST, 0), 4'hF, 0, 0, 0, resp, ok, taken);
    read_reg(ADDR_ID);
    read_reg(ADDR_STATUS);
    read_reg(ADDR_COMMIT);
    for (int word = 0; word < 8; word++)
      read_reg(ADDR_STAGE0 + 12'(4 * word));

    // Read and write of one register meeting at one edge
    for (int offset = 0; offset < 24; offset++) begin
      fork
        axi_write(ADDR_STAGE0 + 12'd12, draw(STREAM_TEST, 0), 4'hF, offset % 3, (offset / 3) % 3, 0,
                  resp, ok, taken);
        axi_read(ADDR_STAGE0 + 12'd12, offset % 4, 0, data, resp, ok);
      join
    end
    note($sformatf("%0d reads met a write of the same register at one edge", same_edge_reads));
    if (same_edge_reads == 0)
      fail("no read met a write of the same register at one edge");

    // Reads while a write waits for its B response
    fork
      axi_write(ADDR_STAGE0 + 12'd16, draw(STREAM_TEST, 0), 4'hF, 0, 0, 12, resp, ok, taken);
      begin
        read_reg(ADDR_ID);
        read_reg(ADDR_STAGE0 + 12'd16);
        read_reg(ADDR_STATUS);
      end
    join

    // A second write offered while the first waits for its B response
    overlapped_writes();
    forget_staging();

    wait_drained(4000);

    // Commit, checked by the lines after it
    slot = commit_in_group(1, 0);
    stage_entry(slot, ok);
    fork
      commit_write(slot, 1, ok);
      read_reg(ADDR_STATUS);
    join
    read_reg(ADDR_COMMIT);
    read_reg(ADDR_STATUS);
    send_group(1);
    wait_drained(4000);
  endtask

  task automatic overlapped_writes();
    int  step;
    bit  aw_open;
    bit  w_open;
    int  answered;
    aw_open     = 1'b1;
    w_open      = 1'b1;
    answered    = 0;
    step        = 0;
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_STAGE0 + 12'd4;
    axi_wvalid  = 1'b1;
    axi_wdata   = draw(STREAM_TEST, 0);
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b0;

    // First write, with BREADY low
    while ((aw_open || w_open) && step < 100) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready)
        aw_open = 1'b0;
      if (axi_wvalid && axi_wready)
        w_open = 1'b0;
      @(negedge clk);
      axi_awvalid = aw_open;
      axi_wvalid  = w_open;
      step++;
    end

    // Second write offered at once while the first B waits eight cycles
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_STAGE0 + 12'd8;
    axi_wvalid  = 1'b1;
    axi_wdata   = draw(STREAM_TEST, 0);
    axi_wstrb   = 4'hF;
    aw_open     = 1'b1;
    w_open      = 1'b1;
    step        = 0;
    while (answered < 2 && step < 200) begin
      axi_bready = step >= 8;
      @(posedge aclk);
      if (axi_awvalid && axi_awready)
        aw_open = 1'b0;
      if (axi_wvalid && axi_wready)
        w_open = 1'b0;
      if (axi_bvalid && axi_bready)
        answered++;
      @(negedge clk);
      axi_awvalid = aw_open;
      axi_wvalid  = w_open;
      step++;
    end
    if (answered < 2)
      fail("overlapped writes not both answered");
    write_idle();
  endtask

  task automatic run_core_reset();
    int offered_before;
    int offered_after;
    int outstanding;

    // Mid-traffic, with a line offered at the first edge and after the end
    ready_mode = READY_HIGH;
    gap_max    = 4;
    send_group(0);
    cycles(90);
    gap_max = 0;
    cycles(3);
    offered_before = offered_at_reset;
    offered_after  = offered_after_reset;
    fork
      core_reset(8);
      begin
        cycles(2);
        read_reg(ADDR_ID);
      end
    join
    cycles(1);
    @(negedge clk);
    if (offered_at_reset == offered_before || offered_after_reset == offered_after)
      fail("no line offered at the reset's first edge and in the first cycle after it");
    wait_drained(8000);

    // cov_ready low from before the reset until after it
    send_group(1);
    cycles(20);
    ready_mode = READY_LOW;
    cycles(40);
    core_reset(8);
    cycles(12);
    ready_mode = READY_HIGH;
    wait_drained(8000);

    // Reset during a long stall with the coverage FIFO full
    ready_mode = READY_LOW;
    send_group(2);
    cycles(500);
    @(negedge clk);
    outstanding = 0;
    for (int entry = acc_head; entry < acc_tail; entry++)
      outstanding += variant_count(variant_of(acc_line[entry], lowest_version(acc_cand[entry])));
    outstanding -= head_word;
    note($sformatf("%0d words outstanding before the reset in the stall", outstanding));
    if (outstanding < 140)
      fail("the stall did not fill the coverage FIFO");
    fork
      core_reset(8);
      begin
        cycles(3);
        read_reg(ADDR_STAGE0);
      end
    join
    cycles(100);
    ready_mode = READY_HIGH;
    wait_drained(8000);

    // Traffic after the resets
    ready_low_permille = 300;
    ready_mode         = READY_RANDOM;
    send_group(3);
    wait_drained(8000);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    bit          taken;
    int          slot;
    int          count;

    // Mid-traffic, lines unaffected, access in the first cycle after
    ready_low_permille = 200;
    ready_mode         = READY_RANDOM;
    gap_max            = 2;
    send_group(0);
    random_axi_stop = 1'b0;
    fork
      random_axi(-1, -1);
      begin
        cycles(150 + int'(draw(STREAM_TEST, 40)));
        axi_reset(4);
      end
    join
    fork
      axi_read(ADDR_ID, 0, 0, data, resp, ok);
      begin
        axi_write(ADDR_STAGE0 + 12'd12, draw(STREAM_TEST, 0), 4'hF, 0, 0, 0, resp, ok, taken);
        forget_staging();
      end
    join
    if (axi_offered_after_reset == 0)
      fail("no AXI4-Lite access offered in the first cycle after aresetn");
    read_reg(ADDR_STAGE0 + 12'd12);
    wait_drained(8000);

    // A commit waiting for queued lines, cut off by aresetn
    ready_mode = READY_LOW;
    gap_max    = 0;
    send_group(1);
    wait_sent(2000);
    cycles(40);
    slot = commit_in_group(1, 0);
    stage_entry(slot, ok);
    count = commit_hs_count;
    fork
      commit_write(slot, 0, ok);
      begin
        wait_commit_handshake(count + 1, 400);
        cycles(40);
        read_reg(ADDR_STATUS);
        axi_reset(4);
      end
    join
    if (ok)
      fail("commit waiting for queued lines answered while cov_ready was low");

    // Partial staging writes and a new commit, then release the lines
    slot = commit_in_group(2, 0);
    stage_entry(slot, ok);
    count = commit_hs_count;
    fork
      commit_write(slot, 0, ok);
      begin
        wait_commit_handshake(count + 1, 400);
        send_group(2);
        cycles(60);
        read_reg(ADDR_STATUS);
        read_reg(ADDR_COMMIT);
        ready_mode = READY_HIGH;
      end
    join
    if (!ok)
      fail("second commit not answered");
    read_reg(ADDR_COMMIT);
    wait_drained(8000);
    send_group(3);
    wait_drained(4000);
    note($sformatf("%0d commits cut off by aresetn", ambiguous_commits));
  endtask

  task automatic run_both_resets();
    int          slot;
    int          stop_at;
    bit          ok;
    int          latency;
    int          count;
    int          sweep;

    // Random start states
    for (int phase = 1; phase <= 3 && !stop_now; phase++) begin
      ready_low_permille = 250;
      ready_mode         = READY_RANDOM;
      gap_max            = 1 + phase;
      send_group(phase);
      random_axi_stop = 1'b0;
      stop_at = 60 + int'(draw(STREAM_TEST, 240));
      fork
        random_axi(int'(draw(STREAM_TEST, 6)), commit_in_group(phase, 0));
        begin
          cycles(stop_at);
          if (draw(STREAM_SCENARIO, 2) == 1)
            cycles(0);
          both_resets_now();
        end
      join
      fork
        read_reg(ADDR_ID);
        cycles(1);
      join
      ready_mode = READY_HIGH;
      wait_drained(8000);
    end

    // Length of an undisturbed commit, from its handshake to its response
    ready_mode = READY_HIGH;
    gap_max    = 0;
    slot = commit_in_group(4, 0);
    commit_entry(slot, ok);
    @(negedge clk);
    latency = commit_b_edge - commit_hs_edge;
    note($sformatf("commit response %0d clk cycles after its handshake", latency));
    send_group(4);
    wait_drained(4000);

    // Both resets at every cycle of a commit handshake
    sweep = 0;
    for (int group = 5; group < MAX_GROUPS && group_end[group] > group_first[group] && !stop_now; group++) begin
      slot  = commit_in_group(group, 0);
      count = commit_hs_count;
      fork
        commit_write(slot, 0, ok);
        begin
          wait_commit_handshake(count + 1, 400);
          if (sweep > 0)
            cycles(sweep);
          send_tail = group_end[group];
          both_resets_now();
        end
      join
      fork
        read_reg(ADDR_ID);
        wait_drained(4000);
      join
      sweep++;
    end
    if (sweep < latency + 2)
      fail($sformatf("the sweep covers %0d cycles, the commit handshake %0d", sweep, latency + 2));
    note($sformatf("%0d of %0d commits cut off by the resets", ambiguous_commits, sweep + 3));
  endtask

  task automatic run_fifo_full();
    int waited;

    // Primitive FIFO full behind a long stall
    ready_mode = READY_LOW;
    gap_max    = 0;
    send_group(0);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (prim_full_edges == 0 && waited < 3000);
    if (prim_full_edges == 0) begin
      fail("prim_ready never low with cov_ready held low");
    end else begin
      note($sformatf("prim_ready low after %0d lines", accepted_at_full));
      if (accepted_at_full < 128)
        fail($sformatf("prim_ready low after only %0d lines", accepted_at_full));
    end
    cycles(300);
    ready_mode = READY_HIGH;
    wait_drained(8000);

    // Long stalls on medium lines
    send_group(1);
    for (int burst = 0; burst < 8 && (send_head < send_tail || acc_head != acc_tail); burst++) begin
      ready_mode = READY_LOW;
      cycles(100 + int'(draw(STREAM_TEST, 300)));
      ready_mode = READY_HIGH;
      cycles(5 + int'(draw(STREAM_TEST, 40)));
    end
    ready_mode = READY_HIGH;
    wait_drained(8000);
  endtask

  task automatic run_commit_in_reset();
    bit ok;
    bit done;
    int slot;
    int count;
    int offset;

    ready_mode = READY_HIGH;
    gap_max    = 0;
    send_group(0);
    wait_drained(4000);

    // Commit written during a core reset, lines offered through it
    slot  = commit_in_group(1, 0);
    count = commit_hs_count;
    fork
      begin
        rst_n = 1'b0;
        cycles(200);
        rst_n = 1'b1;
      end
      begin
        cycles(4);
        stage_write(0, ~commit_mem[slot][31:0], 4'hF, ok);
        commit_entry(slot, ok);
        if (!ok)
          fail("commit written during the core reset not answered");
      end
      begin
        cycles(2);
        send_tail = group_end[1];
      end
      begin
        wait_commit_handshake(count + 1, 400);
        cycles(8);
        read_reg(ADDR_STATUS);
        read_reg(ADDR_ID);
      end
    join
    if (commits_in_reset == 0)
      fail("the commit was not written during the core reset");
    wait_drained(4000);

    // Commit waiting for queued lines when the core reset comes
    ready_mode = READY_LOW;
    send_group(2);
    wait_sent(2000);
    cycles(30);
    slot  = commit_in_group(2, 0);
    stage_entry(slot, ok);
    count = commit_hs_count;
    fork
      begin
        commit_write(slot, 0, ok);
        if (!ok)
          fail("commit cut off by the core reset not answered");
      end
      begin
        wait_commit_handshake(count + 1, 400);
        cycles(10);
        core_reset(8);
        ready_mode = READY_HIGH;
        send_tail  = group_end[3];
      end
    join
    wait_drained(4000);

    // Commit handshake around the end of a core reset
    for (int group = 4; group < 12 && !stop_now; group++) begin
      offset = group - 7;
      slot   = commit_in_group(group, 0);
      stage_entry(slot, ok);
      count  = commit_hs_count;
      rst_n = 1'b0;
      cycles(10);
      send_tail = group_end[group];
      if (offset >= 0) begin
        fork
          commit_write(slot, 0, ok);
          begin
            wait_commit_handshake(count + 1, 400);
            if (offset > 0)
              cycles(offset);
            rst_n = 1'b1;
          end
        join
      end else begin
        rst_n = 1'b1;
        cycles(-offset);
        commit_write(slot, 0, ok);
      end
      wait_drained(4000);
    end
  endtask

  function automatic int group_last();
    int last;
    last = 0;
    for (int group = 0; group < MAX_GROUPS; group++)
      if (group_end[group] > group_first[group])
        last = group;
    return last;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic load_vectors();
    string prefix;
    prefix = {"tests/cases/bench/", test_name};
    for (int index = 0; index < MAX_LINES; index++)
      line_mem[index] = '0;
    for (int index = 0; index < MAX_VARIANTS; index++)
      variant_mem[index] = '0;
    for (int index = 0; index < MAX_WORDS; index++)
      word_mem[index] = '0;
    for (int index = 0; index < MAX_COMMITS; index++)
      commit_mem[index] = '0;
    for (int index = 0; index < MAX_RATES; index++)
      rate_mem[index] = '0;
    $readmemh({prefix, ".lines.hex"}, line_mem);
    $readmemh({prefix, ".variants.hex"}, variant_mem);
    $readmemh({prefix, ".words.hex"}, word_mem);
    $readmemh({prefix, ".commits.hex"}, commit_mem);
    $readmemh({prefix, ".rates.hex"}, rate_mem);

    num_lines = 0;
    while (num_lines < MAX_LINES && line_mem[num_lines][168])
      num_lines++;
    num_commits = 0;
    while (num_commits < MAX_COMMITS && commit_mem[num_commits][280])
      num_commits++;
    num_rates = 0;
    while (num_rates < MAX_RATES && rate_mem[num_rates][161])
      num_rates++;
    for (int group = 0; group < MAX_GROUPS; group++) begin
      group_first[group] = 0;
      group_end[group]   = 0;
    end
    for (int index = num_lines - 1; index >= 0; index--) begin
      group_first[line_group(index)] = index;
      if (group_end[line_group(index)] == 0)
        group_end[line_group(index)] = index + 1;
    end
    for (int group = 1; group < MAX_GROUPS; group++) begin
      if (group_end[group] == 0) begin
        group_first[group] = group_end[group - 1];
        group_end[group]   = group_end[group - 1];
      end
    end
    if (num_lines == 0 || num_commits == 0)
      fail($sformatf("no vectors found for %s", prefix));
  endtask

  task automatic init_state();
    errors          = 0;
    stop_now        = 1'b0;
    armed           = 1'b0;
    edge_count      = 0;
    acc_head        = 0;
    acc_tail        = 0;
    head_word       = 0;
    head_cand       = '0;
    accepted_count  = 0;
    last_accept_edge    = -1;
    last_accept_profile = -1;
    for (int profile = 0; profile < 64; profile++) begin
      cand[profile]     = '0;
      excluded[profile] = '0;
    end
    words_seen      = 0;
    stamps_seen     = 0;
    first_word_edge = -1;
    last_word_edge  = -1;
    first_word_time = 0;
    last_word_time  = 0;
    quiet_edges     = 0;
    check_bubbles   = 1'b0;
    bubble_edges    = 0;
    prev_rst_n      = 1'b0;
    prev_aresetn    = 1'b0;
    prev_cov_hold   = 1'b0;
    prev_cov_word   = '0;
    offered_at_reset    = 0;
    offered_after_reset = 0;
    core_resets_seen    = 0;
    prim_full_edges     = 0;
    accepted_at_full    = 0;
    measure_ready       = 1'b0;
    ready_edges         = 0;
    ready_low_edges     = 0;
    rate_group          = -1;
    rate_words          = 0;
    rate_first_edge     = -1;
    rate_last_edge      = -1;
    rate_ready_low      = 0;
    aw_taken        = 1'b0;
    w_taken         = 1'b0;
    wr_pending      = 1'b0;
    wr_addr         = '0;
    wr_data         = '0;
    wr_strb         = '0;
    wr_edge         = 0;
    wr_is_commit    = 1'b0;
    prev_b_hold     = 1'b0;
    prev_bresp      = '0;
    rd_pending      = 1'b0;
    rd_addr         = '0;
    rd_edge         = 0;
    rd_mode         = READ_NONE;
    rd_resp         = '0;
    rd_old          = '0;
    rd_new          = '0;
    rd_care_old     = '0;
    rd_care_new     = '0;
    prev_r_hold     = 1'b0;
    prev_rdata      = '0;
    prev_rresp      = '0;
    for (int word = 0; word < 8; word++) begin
      stage_val[word]    = '0;
      stage_known[word]  = '0;
      shadow_val[word]   = '0;
      shadow_known[word] = '0;
    end
    commit_val      = '0;
    commit_known    = 1'b0;
    status_known    = 1'b1;
    commit_slot     = -1;
    cm_profile      = 0;
    cm_version      = 0;
    cm_prev         = '0;
    cm_reset_hold   = 1'b0;
    commit_hs_count = 0;
    commit_hs_edge  = 0;
    commit_b_count  = 0;
    commit_b_edge   = 0;
    ambiguous_commits = 0;
    commits_in_reset  = 0;
    same_edge_races   = 0;
    same_edge_reads   = 0;
    axi_offered_after_reset = 0;
    axi_resets_seen = 0;
    send_head       = 0;
    send_tail       = 0;
    gap_max         = 0;
    gap_left        = 0;
    prim_index      = -1;
    ready_mode      = READY_HIGH;
    ready_low_permille = 0;
    random_axi_stop = 1'b0;
    for (int stream = 0; stream < 8; stream++)
      rng_state[stream] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(stream + 1) << 20);
  endtask

  task automatic finish_run();
    real rate;
    real share;
    if (acc_head != acc_tail || send_head < send_tail)
      fail("run ended with lines outstanding");
    if (aw_taken || w_taken || wr_pending || rd_pending)
      fail("run ended with an AXI4-Lite transaction outstanding");
    $display("NOTE %s: %0d lines accepted, %0d words, %0d stamps, %0d commits, %0d clk cycles",
             test_name, accepted_count, words_seen, stamps_seen, commit_hs_count, edge_count);
    if (test_name == "workload" && last_word_edge >= first_word_edge && first_word_edge >= 0) begin
      rate = real'(stamps_seen) / real'(last_word_edge - first_word_edge + 1);
      $display("FIGURE stamps_per_clock %0.3f", rate);
      $display("FIGURE workload_start_ns %0.1f", first_word_time);
      $display("FIGURE workload_end_ns %0.1f", last_word_time);
    end
    if (test_name == "backpressure" && ready_edges > 0) begin
      share = 100.0 * real'(ready_low_edges) / real'(ready_edges);
      $display("FIGURE ready_low_pct %0.2f", share);
    end
    $display("FIGURE cycles %0d", edge_count);
    if (errors > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 25000;
    if (!$value$plusargs("workload_gap=%d", workload_gap))
      workload_gap = 0;
    if (!$value$plusargs("rate_gap=%d", rate_gap))
      rate_gap = 0;
    init_state();

    rst_n       = 1'b0;
    aresetn     = 1'b0;
    prim_valid  = 1'b0;
    prim_x0     = '0;
    prim_y0     = '0;
    prim_x1     = '0;
    prim_y1     = '0;
    prim_half_width = '0;
    prim_profile    = '0;
    prim_line_id    = '0;
    cov_ready   = 1'b1;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    load_vectors();

    // Power-on reset, both domains
    cycles(16);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    cycles(2);

    // Profiles used by the run
    load_group(0);

    case (test_name)
      "workload":        run_workload();
      "backpressure":    run_backpressure();
      "clipped":         run_clipped();
      "one_beat":        run_one_beat();
      "profile_race":    run_profile_race();
      "axi":             run_axi();
      "core_reset":      run_core_reset();
      "axi_reset":       run_axi_reset();
      "both_resets":     run_both_resets();
      "fifo_full":       run_fifo_full();
      "commit_in_reset": run_commit_in_reset();
      "column_queue":    run_clipped();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(4);
    finish_run();
  end

  // ==========================================================================
  // Watchdog and early stop
  // ==========================================================================

  initial begin : watchdog
    #1;
    while (edge_count < max_cycles && !stop_now)
      @(negedge clk);
    if (!stop_now)
      fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
    cycles(2);
    finish_run();
  end

endmodule
