// ============================================================================
// tb_rast_axi.sv
// Register file and profile commit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_rast_axi;

  import rast_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CLK_HALF = 455;

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  // aclk rises at every other clk edge, in the same time step.
  always begin
    #CLK_HALF;
    clk  = 1'b1;
    aclk = ~aclk;
    #CLK_HALF;
    clk  = 1'b0;
  end

  logic rst_n_pin   = 1'b0;
  logic aresetn_pin = 1'b0;
  logic rst_n_q;
  logic aresetn_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_pin;
  end

  always_ff @(posedge aclk) begin
    aresetn_q <= aresetn_pin;
  end

  longint clk_edge = 0;

  always_ff @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [11:0]                 axi_awaddr  = '0;
  logic                        axi_awvalid = 1'b0;
  logic                        axi_awready;
  logic [31:0]                 axi_wdata   = '0;
  logic [3:0]                  axi_wstrb   = '0;
  logic                        axi_wvalid  = 1'b0;
  logic                        axi_wready;
  logic [1:0]                  axi_bresp;
  logic                        axi_bvalid;
  logic                        axi_bready  = 1'b0;
  logic [11:0]                 axi_araddr  = '0;
  logic                        axi_arvalid = 1'b0;
  logic                        axi_arready;
  logic [31:0]                 axi_rdata;
  logic [1:0]                  axi_rresp;
  logic                        axi_rvalid;
  logic                        axi_rready  = 1'b0;

  logic                        commit_req;
  logic [PROFILE_INDEX_W-1:0]  commit_index;
  logic [PROFILE_BITS-1:0]     commit_data;
  logic                        commit_ack;

  logic                        rd_en           = 1'b0;
  logic [PROFILE_INDEX_W-1:0]  rd_addr         = '0;
  logic [PROFILE_BITS-1:0]     rd_data;
  logic                        rd_block;
  logic                        capture_pending = 1'b0;
  logic [7:0]                  accepted_count  = '0;

  rast_axi u_axi (
    .aclk         (aclk),
    .aresetn      (aresetn_q),
    .aresetn_pin  (aresetn_pin),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .commit_req   (commit_req),
    .commit_index (commit_index),
    .commit_data  (commit_data),
    .commit_ack   (commit_ack)
  );

  rast_profile_store u_store (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (1'b0),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rd_block        (rd_block),
    .capture_pending (capture_pending),
    .accepted_count  (accepted_count),
    .commit_req      (commit_req),
    .commit_index    (commit_index),
    .commit_data     (commit_data),
    .commit_ack      (commit_ack)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STAGE  = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h040;
  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;

  int errors = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  logic [7:0][31:0]      stage_model;
  logic [5:0]            commit_model;

  typedef struct {
    longint              edge_index;
    logic [255:0]        data;
  } commit_record_t;

  commit_record_t        history [64][$];
  longint                row_writes [64];

  // Profile row that a line accepted at accept_edge must read.
  function automatic logic [255:0] expected_row(input int index, input longint accept_edge);
    logic [255:0] row;
    row = 'x;
    foreach (history[index][k]) begin
      if (history[index][k].edge_index < accept_edge) begin
        row = history[index][k].data;
      end
    end
    return row;
  endfunction

  always @(posedge clk) begin
    if (u_store.u_memory.enable && u_store.u_memory.write_enable) begin
      row_writes[u_store.u_memory.address]++;
    end
  end

  // ==========================================================================
  // Port and handshake rules
  // ==========================================================================

  bit                          ack_forced      = 1'b0;
  logic                        commit_req_seen = 1'b0;
  logic                        commit_ack_seen = 1'b0;
  logic [PROFILE_INDEX_W-1:0]  commit_index_seen;
  logic [PROFILE_BITS-1:0]     commit_data_seen;

  always @(posedge aclk) begin
    if (!aresetn_pin || !aresetn_q) begin
      check(!axi_awready && !axi_wready && !axi_arready, "AXI ready high while its logic is in reset");
      check(!axi_bvalid && !axi_rvalid, "AXI valid high while its logic is in reset");
    end
  end

  always @(posedge clk) begin
    if (commit_req && !commit_req_seen) begin
      check(!commit_ack_seen, "commit request rose while the acknowledge was high");
    end
    if (commit_req && commit_req_seen) begin
      check(commit_index == commit_index_seen, "commit index changed under a request");
      check(commit_data == commit_data_seen, "commit data changed under a request");
    end
    if (!commit_req && commit_req_seen && aresetn_q) begin
      check(commit_ack_seen, "commit request fell without an acknowledge");
    end
    if (commit_ack && !commit_ack_seen && !ack_forced) begin
      check(commit_req_seen, "commit acknowledge rose without a request");
    end
    if (rd_en) begin
      check(!rd_block, "profile read issued while blocked");
    end
    if (u_store.u_memory.enable && u_store.u_memory.write_enable) begin
      check(!capture_pending, "profile row written before setup captured its last read");
    end
    commit_req_seen   = commit_req;
    commit_ack_seen   = commit_ack;
    commit_index_seen = commit_index;
    commit_data_seen  = commit_data;
  end

  // ==========================================================================
  // Primitive source and setup read side
  // ==========================================================================

  typedef struct {
    longint              accept_edge;
    int                  profile;
  } line_record_t;

  localparam int         LINES_IN_FLIGHT = 140;

  line_record_t          lines [$];
  line_record_t          reading;
  int                    accept_percent  = 0;
  int                    read_percent    = 0;
  int                    capture_percent = 50;
  int                    line_profiles [$];
  int                    lines_read      = 0;
  logic                  capture_now     = 1'b0;

  // Values before the edge are sampled first, and the inputs of the design
  // change 1 ps after it.
  always @(posedge clk) begin
    automatic bit           in_reset = !rst_n_q;
    automatic bit           take;
    automatic bit           issued   = 1'b0;
    automatic bit           captured = 1'b0;
    automatic logic [255:0] row;

    // A line is taken only while the core is out of reset, as prim_ready is,
    // and while fewer lines wait than the primitive FIFO and setup can hold.
    take = rst_n_pin & rst_n_q & (lines.size() < LINES_IN_FLIGHT) & (line_profiles.size() != 0)
         & ($urandom_range(99) < accept_percent);
    if (!in_reset) begin
      if (capture_now) begin
        captured = 1'b1;
        row = expected_row(reading.profile, reading.accept_edge);
        check(rd_data === row,
              $sformatf("line accepted at edge %0d read the wrong profile %0d", reading.accept_edge, reading.profile));
        lines_read++;
      end
      if (rd_en) begin
        issued  = 1'b1;
        reading = lines.pop_front();
      end
      if (take) begin
        lines.push_back('{accept_edge: clk_edge, profile: line_profiles[$urandom_range(line_profiles.size() - 1)]});
      end
    end

    #1;

    if (in_reset) begin
      lines.delete();
      capture_pending = 1'b0;
      accepted_count  = '0;
    end else begin
      if (captured) begin
        capture_pending = 1'b0;
      end
      if (issued) begin
        capture_pending = 1'b1;
      end
      if (take) begin
        accepted_count = accepted_count + 8'd1;
      end
    end
    capture_now = rst_n_q & capture_pending & ($urandom_range(99) < capture_percent);
    // The next read may be issued at the edge that captures the previous one.
    rd_en       = rst_n_q & (!capture_pending | capture_now) & !rd_block & (lines.size() != 0)
                & ($urandom_range(99) < read_percent);
    if (rd_en) begin
      rd_addr = 6'(lines[0].profile);
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  int     ready_percent = 100;
  longint last_write_edge;

  task automatic aclk_cycles(input int count);
    repeat (count) @(posedge aclk);
    #1;
  endtask

  task automatic write_address(input logic [11:0] address, input int delay);
    repeat (delay) @(posedge aclk);
    #1;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    do @(posedge aclk); while (!axi_awready);
    last_write_edge = clk_edge;
    #1;
    axi_awvalid = 1'b0;
  endtask

  task automatic write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(posedge aclk);
    #1;
    axi_wdata  = data;
    axi_wstrb  = strobe;
    axi_wvalid = 1'b1;
    do @(posedge aclk); while (!axi_wready);
    if (clk_edge > last_write_edge) begin
      last_write_edge = clk_edge;
    end
    #1;
    axi_wvalid = 1'b0;
  endtask

  task automatic write_response(output logic [1:0] response);
    axi_bready = ($urandom_range(99) < ready_percent);
    forever begin
      @(posedge aclk);
      if (axi_bvalid && axi_bready) begin
        break;
      end
      #1;
      axi_bready = ($urandom_range(99) < ready_percent);
    end
    response = axi_bresp;
    #1;
    axi_bready = 1'b0;
  endtask

  // Returns the edge of the later of the AW and W handshakes.
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, output logic [1:0] response,
                             output longint handshake_edge);
    last_write_edge = 0;
    fork
      write_address(address, aw_delay);
      write_data(data, strobe, w_delay);
    join
    handshake_edge = last_write_edge;
    write_response(response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    longint handshake_edge;
    write_split(address, data, strobe, $urandom_range(2), $urandom_range(2), response, handshake_edge);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do @(posedge aclk); while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    axi_rready  = ($urandom_range(99) < ready_percent);
    forever begin
      @(posedge aclk);
      if (axi_rvalid && axi_rready) begin
        break;
      end
      #1;
      axi_rready = ($urandom_range(99) < ready_percent);
    end
    data     = axi_rdata;
    response = axi_rresp;
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    check(response == expected_response, $sformatf("read 0x%03x response %0d", address, response));
    check(data === expected, $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        value[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return value;
  endfunction

  task automatic write_stage(input int word, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    write_register(ADDR_STAGE + 12'(4 * word), data, strobe, response);
    check(response == OKAY, "staging write not OKAY");
    stage_model[word] = merge(stage_model[word], data, strobe);
  endtask

  task automatic load_stage(input logic [255:0] row);
    for (int word = 0; word < 8; word++) begin
      write_stage(word, row[32*word +: 32], 4'hf);
    end
  endtask

  // The row is recorded at the write handshake, because lines accepted after
  // that edge may read it before the B response.
  task automatic commit(input int index, input int aw_delay, input int w_delay);
    logic [1:0] response;
    last_write_edge = 0;
    fork
      write_address(ADDR_COMMIT, aw_delay);
      write_data(32'(index), 4'h1, w_delay);
    join
    history[index].push_back('{edge_index: last_write_edge, data: stage_model});
    commit_model = 6'(index);
    write_response(response);
    check(response == OKAY, "commit response not OKAY");
    check(memory_row(index) == stage_model, "B response before the profile row was written");
  endtask

  function automatic logic [255:0] memory_row(input int index);
    return u_store.u_memory.u_macro.memory[index];
  endfunction

  task automatic random_row(output logic [255:0] row);
    for (int word = 0; word < 8; word++) begin
      row[32*word +: 32] = $urandom;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    logic [1:0]   response;
    longint       handshake_edge;
    logic [11:0]  unmapped [8] = '{12'h008, 12'h01c, 12'h022, 12'h03d, 12'h044, 12'h060, 12'h420, 12'hffc};

    expect_read(ADDR_ID, 32'h4852_4153, OKAY);
    expect_read(ADDR_STATUS, 32'h0, OKAY);

    // Every order of AW and W, with strobes
    for (int trial = 0; trial < 200; trial++) begin
      automatic int          word   = $urandom_range(7);
      automatic logic [31:0] data   = $urandom;
      automatic logic [3:0]  strobe = 4'($urandom);
      write_split(ADDR_STAGE + 12'(4 * word), data, strobe, $urandom_range(3), $urandom_range(3), response, handshake_edge);
      check(response == OKAY, "staging write not OKAY");
      stage_model[word] = merge(stage_model[word], data, strobe);
      word = $urandom_range(7);
      expect_read(ADDR_STAGE + 12'(4 * word), stage_model[word], OKAY);
    end
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_STAGE + 12'(4 * word), stage_model[word], OKAY);
    end

    // Read-only registers take a write without effect
    write_register(ADDR_ID, 32'hffff_ffff, 4'hf, response);
    check(response == OKAY, "write to ID not OKAY");
    write_register(ADDR_STATUS, 32'hffff_ffff, 4'hf, response);
    check(response == OKAY, "write to STATUS not OKAY");
    expect_read(ADDR_ID, 32'h4852_4153, OKAY);
    expect_read(ADDR_STATUS, 32'h0, OKAY);

    // Unmapped and unaligned addresses
    foreach (unmapped[k]) begin
      automatic logic [11:0] address = unmapped[k];
      write_register(address, 32'hdead_beef, 4'hf, response);
      check(response == SLVERR, $sformatf("write to 0x%03x not SLVERR", address));
      expect_read(address, 32'h0, SLVERR);
    end
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_STAGE + 12'(4 * word), stage_model[word], OKAY);
    end

    // COMMIT without byte 0 does nothing
    write_register(ADDR_COMMIT, 32'h0000_3f00, 4'he, response);
    check(response == OKAY, "COMMIT write without byte 0 not OKAY");
    check(!commit_req, "COMMIT write without byte 0 raised a request");
  endtask

  // The read's AR edge is the edge at which the write's W is taken.
  task automatic test_same_edge();
    logic [1:0]   response;
    logic [31:0]  data;
    logic [31:0]  old;
    int           word;

    for (int trial = 0; trial < 16; trial++) begin
      word = trial % 8;
      old  = stage_model[word];
      aclk_cycles(1);
      axi_awaddr  = ADDR_STAGE + 12'(4 * word);
      axi_awvalid = 1'b1;
      do @(posedge aclk); while (!axi_awready);
      #1;
      axi_awvalid = 1'b0;
      axi_wdata   = ~old;
      axi_wstrb   = 4'hf;
      axi_wvalid  = 1'b1;
      axi_araddr  = ADDR_STAGE + 12'(4 * word);
      axi_arvalid = 1'b1;
      @(posedge aclk);
      check(axi_wready && axi_arready, "W and AR not taken at the same edge");
      #1;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready  = 1'b1;
      axi_bready  = 1'b1;
      do @(posedge aclk); while (!axi_rvalid);
      data = axi_rdata;
      check(data == old, $sformatf("read at the write's edge gave 0x%08x, expected 0x%08x", data, old));
      if (!axi_bvalid) begin
        do @(posedge aclk); while (!axi_bvalid);
      end
      #1;
      axi_rready = 1'b0;
      axi_bready = 1'b0;
      stage_model[word] = ~old;
      expect_read(ADDR_STAGE + 12'(4 * word), ~old, OKAY);
    end
  endtask

  // A commit waits for setup, shows in STATUS, then answers on B.
  task automatic test_commit_wait();
    logic [255:0] row;

    random_row(row);
    load_stage(row);
    line_profiles  = '{5};
    accept_percent = 100;
    read_percent   = 0;
    aclk_cycles(4);
    accept_percent = 0;
    fork
      commit(5, 0, 0);
      begin
        aclk_cycles(6);
        check(commit_req && !axi_bvalid, "commit answered before setup read the waiting lines");
        expect_read(ADDR_STATUS, 32'h1, OKAY);
        expect_read(ADDR_COMMIT, 32'd5, OKAY);
        read_percent = 100;
      end
    join
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    wait (lines.size() == 0 && !capture_pending);
  endtask

  // Commits race lines that read the same profiles.
  task automatic test_commit_race(input int commits);
    logic [255:0] row;
    int           first_read;

    line_profiles = '{1, 2, 3};
    first_read    = lines_read;
    for (int trial = 0; trial < commits; trial++) begin
      accept_percent  = $urandom_range(10, 90);
      read_percent    = $urandom_range(10, 100);
      capture_percent = $urandom_range(20, 100);
      ready_percent   = $urandom_range(30, 100);
      random_row(row);
      for (int word = 0; word < 8; word++) begin
        write_stage(word, row[32*word +: 32], 4'($urandom));
      end
      commit(line_profiles[$urandom_range(2)], $urandom_range(3), $urandom_range(3));
    end
    accept_percent = 0;
    read_percent   = 100;
    wait (lines.size() == 0 && !capture_pending);
    aclk_cycles(2);
    ready_percent = 100;
    check(lines_read - first_read > 10 * commits, "too few lines read in the commit race");
    expect_read(ADDR_COMMIT, 32'(commit_model), OKAY);
  endtask

  // An AXI reset in each cycle of a commit: the row is written whole or not
  // at all, and at most once.
  task automatic test_axi_reset(input int offset);
    logic [255:0] old;
    logic [255:0] row;
    longint       writes;
    longint       handshake_edge;
    bit           aw_done;
    bit           w_done;
    bit           ar_done;
    int           index;

    index = 9;
    old   = memory_row(index);
    random_row(row);
    load_stage(row);
    writes         = row_writes[index];
    line_profiles  = '{9};
    accept_percent = 100;
    read_percent   = 0;
    aclk_cycles(2);
    accept_percent = 0;
    axi_awaddr     = ADDR_COMMIT;
    axi_awvalid    = 1'b1;
    axi_wdata      = 32'(index);
    axi_wstrb      = 4'h1;
    axi_wvalid     = 1'b1;
    axi_bready     = 1'b1;
    axi_araddr     = ADDR_STATUS;
    axi_arvalid    = 1'b1;
    read_percent   = 100;
    handshake_edge = -1;

    // The read is left waiting on R, so the reset meets a valid high.
    repeat (offset) begin
      @(posedge aclk);
      aw_done = axi_awvalid && axi_awready;
      w_done  = axi_wvalid && axi_wready;
      ar_done = axi_arvalid && axi_arready;
      if (aw_done && w_done) begin
        handshake_edge = clk_edge;
      end
      #1;
      if (aw_done) begin
        axi_awvalid = 1'b0;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
      end
      if (ar_done) begin
        axi_arvalid = 1'b0;
      end
    end
    aresetn_pin = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    aclk_cycles(4);
    aresetn_pin = 1'b1;
    check(!commit_req, "commit request held through an AXI reset");
    wait (lines.size() == 0 && !capture_pending);
    aclk_cycles(4);
    check(memory_row(index) == old || memory_row(index) == row, "profile row partly written by an AXI reset");
    check(row_writes[index] - writes <= 1, "commit written twice across an AXI reset");
    check(handshake_edge >= 0 || memory_row(index) == old, "profile row written without a commit handshake");
    if (row_writes[index] != writes) begin
      history[index].push_back('{edge_index: handshake_edge, data: row});
    end
    expect_read(ADDR_STATUS, 32'h0, OKAY);

    // New staging words after the reset reach the row whole, with lines
    // flowing so that a commit point left over from the dropped commit shows.
    for (int word = 0; word < 4; word++) begin
      write_stage(word, ~stage_model[word], 4'hf);
    end
    accept_percent = 50;
    read_percent   = 0;
    aclk_cycles(4);
    read_percent   = 30;
    commit(index, 0, 0);
    accept_percent = 0;
    read_percent   = 100;
    wait (lines.size() == 0 && !capture_pending);
  endtask

  // A core reset while a commit waits, and a commit written during a core
  // reset: both are applied once the core leaves reset.
  task automatic test_core_reset();
    logic [255:0] row;

    random_row(row);
    load_stage(row);
    line_profiles  = '{12};
    accept_percent = 100;
    read_percent   = 0;
    aclk_cycles(3);
    accept_percent = 0;
    fork
      commit(12, 0, 0);
      begin
        aclk_cycles(3);
        rst_n_pin = 1'b0;
        aclk_cycles(4);
        check(commit_req && !axi_bvalid, "commit answered during a core reset");
        rst_n_pin = 1'b1;
      end
    join

    random_row(row);
    load_stage(row);
    rst_n_pin = 1'b0;
    fork
      commit(13, 1, 0);
      begin
        aclk_cycles(8);
        check(commit_req && !axi_bvalid, "commit written during a core reset not held");
        rst_n_pin = 1'b1;
      end
    join
    read_percent = 100;
  endtask

  // An acknowledge still high from an earlier commit holds the request low.
  task automatic test_stale_ack();
    logic [255:0] row;

    random_row(row);
    load_stage(row);
    ack_forced = 1'b1;
    force commit_ack = 1'b1;
    fork
      commit(20, 0, 0);
      begin
        aclk_cycles(6);
        check(!commit_req && !axi_bvalid, "commit request raised over a high acknowledge");
        expect_read(ADDR_STATUS, 32'h1, OKAY);
        release commit_ack;
      end
    join
    ack_forced = 1'b0;
  endtask

  // Transfers offered from inside a reset are taken only after it ends.
  task automatic test_reset_release();
    logic [1:0]  response;
    logic [31:0] data;

    aresetn_pin = 1'b0;
    aclk_cycles(4);
    axi_arvalid = 1'b1;
    axi_araddr  = ADDR_ID;
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_STAGE + 12'h4;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h1234_5678;
    axi_wstrb   = 4'hf;
    aresetn_pin = 1'b1;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    fork
      begin
        do @(posedge aclk); while (!axi_arready);
        #1;
        axi_arvalid = 1'b0;
        do @(posedge aclk); while (!axi_rvalid);
        check(axi_rdata == 32'h4852_4153 && axi_rresp == OKAY, "read offered at reset release failed");
      end
      begin
        do @(posedge aclk); while (!(axi_awready && axi_wready));
        #1;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        do @(posedge aclk); while (!axi_bvalid);
        check(axi_bresp == OKAY, "write offered at reset release failed");
      end
    join
    #1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    stage_model[1] = 32'h1234_5678;
    expect_read(ADDR_STAGE + 12'h4, 32'h1234_5678, OKAY);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int           seed;
    int           trials;
    logic [255:0] row;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 60;
    end
    void'($urandom(seed));

    for (int index = 0; index < 64; index++) begin
      random_row(row);
      u_store.u_memory.u_macro.memory[index] = row;
      history[index].push_back('{edge_index: -1, data: row});
    end

    aclk_cycles(10);
    rst_n_pin   = 1'b1;
    aresetn_pin = 1'b1;
    aclk_cycles(4);

    test_registers();
    test_same_edge();
    test_reset_release();
    test_commit_wait();
    test_stale_ack();
    test_commit_race(trials);
    for (int offset = 0; offset < 14; offset++) begin
      test_axi_reset(offset);
    end
    test_core_reset();
    test_commit_race(trials / 4);

    aclk_cycles(10);
    if (errors == 0) begin
      $display("PASS tb_rast_axi: %0d checks, seed %0d", checks, seed);
    end else begin
      $display("FAIL tb_rast_axi: %0d errors in %0d checks, seed %0d", errors, checks, seed);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_rast_axi: timeout");
    $finish;
  end

endmodule
