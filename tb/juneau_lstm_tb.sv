// ============================================================================
// juneau_lstm_tb.sv : self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module juneau_lstm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LOAD_DEPTH   = 32768;
  localparam int RELOAD_DEPTH = 1024;
  localparam int BEAT_DEPTH   = 16384;
  localparam int STEP_DEPTH   = 1024;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_LAYER          = 12'h004;
  localparam logic [11:0] REG_SCALE          = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_ERROR          = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h018;
  localparam logic [11:0] REG_BIST_CONTROL   = 12'h01C;
  localparam logic [11:0] REG_BIST_RESULT    = 12'h020;
  localparam logic [11:0] REG_TIMESTEP_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE    = 32'h4A4C_5354;
  localparam logic [31:0] LAYER_RESET = 32'h0000_3F3F;
  localparam logic [31:0] SCALE_RESET = 32'h0000_1701;
  localparam logic [31:0] LAYER_MASK  = 32'h0000_3F3F;
  localparam logic [31:0] SCALE_MASK  = 32'h0000_1F1F;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Rising edges of the domain's clock from the release of its reset up to
  // the first edge at which a ready is high
  localparam int CORE_PORT_OPEN_FIRST = 26;
  localparam int CORE_PORT_OPEN_LAST  = 28;
  localparam int REG_PORT_OPEN_FIRST  = 5;
  localparam int REG_PORT_OPEN_LAST   = 7;

  // Register reset length in clk_reg periods
  localparam int REG_RESET_HOLD = 5;

  // Reset pulses in periods of the domain's clock, each asserted with an h
  // beat or a register response held
  localparam int CORE_PULSES [8] = '{1, 2, 3, 4, 5, 6, 8, 24};
  localparam int REG_PULSES  [4] = '{1, 2, 3, 8};

  localparam int H_READY_HIGH   = 0;
  localparam int H_READY_LOW    = 1;
  localparam int H_READY_RANDOM = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core;
  logic         clk_reg;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_reg_n;

  logic         x_tvalid;
  logic         x_tready;
  logic [63:0]  x_tdata;
  logic         x_tlast;
  logic         h_tvalid;
  logic         h_tready;
  logic [63:0]  h_tdata;
  logic         h_tlast;
  logic         wt_tvalid;
  logic         wt_tready;
  logic [127:0] wt_tdata;
  logic         wt_tlast;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;

  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  juneau_lstm dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .x_tvalid    (x_tvalid),
    .x_tready    (x_tready),
    .x_tdata     (x_tdata),
    .x_tlast     (x_tlast),
    .h_tvalid    (h_tvalid),
    .h_tready    (h_tready),
    .h_tdata     (h_tdata),
    .h_tlast     (h_tlast),
    .wt_tvalid   (wt_tvalid),
    .wt_tready   (wt_tready),
    .wt_tdata    (wt_tdata),
    .wt_tlast    (wt_tlast),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_irq     (csr_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real SCAN_PERIOD_NS = 10.0;

  real period_ns = 0.9375;
  real drive_delay_ns = 0.1875;
  bit  functional_clocks_stop = 1'b0;
  bit  functional_clocks_stopped = 1'b0;
  bit  scan_clock_run = 1'b0;

  // The functional clocks stop high on a common rising edge, so that the
  // switch to the scan clock in test mode makes no rising edge.
  initial begin
    clk_core = 1'b0;
    clk_reg  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    drive_delay_ns = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_reg  = ~clk_reg;
      if (functional_clocks_stop && clk_reg) begin
        functional_clocks_stopped = 1'b1;
        wait (!functional_clocks_stop);
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      wait (scan_clock_run);
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b0;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [131:0] load_mem      [0:LOAD_DEPTH-1];
  logic [131:0] reload_mem    [0:RELOAD_DEPTH-1];
  logic [127:0] steps_mem     [0:STEP_DEPTH-1];
  logic [67:0]  x_mem         [0:BEAT_DEPTH-1];
  logic [67:0]  h_mem         [0:BEAT_DEPTH-1];
  logic [31:0]  meta_mem      [0:7];
  logic [31:0]  predicted_mem [0:STEP_DEPTH-1];

  string       case_name;
  int          load_count;
  int          reload_count;
  int          step_count;
  logic [31:0] case_error;
  bit          has_predicted;
  int          x_offset [0:STEP_DEPTH];
  int          h_offset [0:STEP_DEPTH];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic        first;
    logic [31:0] serial;
    logic        last;
    logic [63:0] data;
  } x_item_t;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } wt_item_t;

  typedef struct packed {
    logic        check;
    logic        last;
    logic [63:0] data;
  } h_item_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  tag;
  } csr_item_t;

  x_item_t   x_queue   [$];
  wt_item_t  wt_queue  [$];
  h_item_t   h_queue   [$];
  csr_item_t csr_queue [$];

  event drive_done;
  event sample_done;

  string       test_name;
  int          seed;
  logic [31:0] rng_state;
  int          error_count;
  longint      cycle;
  longint      watchdog_cycles;

  // resets
  int  core_reset_hold;
  int  reg_reset_hold;
  int  core_since_fall;
  int  core_since_rise;
  longint core_rise_cycle;
  int  reg_since_fall;
  int  reg_since_rise;
  bit  core_port_opened;
  bit  reg_port_opened;
  bit  h_clear_watch;

  // stream drivers
  bit  x_fire;
  bit  wt_fire;
  bit  h_fire;
  bit  x_hold;
  bit  wt_hold;
  bit  x_after_load;
  int  x_stall_percent;
  int  wt_stall_percent;
  int  h_mode;
  int  h_ready_percent;
  int  h_pause;
  int  cfg_ready_serial;
  int  serial_counter;
  int  config_writers;
  int  last_started_serial;
  int  steps_live;
  bit  wt_in_packet;
  int  x_idle_cycles;
  bit  h_waiting;
  logic [64:0] h_waiting_beat;

  // counters and figures
  longint x_beats_accepted;
  longint wt_beats_accepted;
  longint h_beats_checked;
  longint h_beats_seen;
  int     vectors_since_core_reset;
  longint x_first_edge;
  longint x_last_edge;
  longint x_step_gap;
  longint h_last_edge;
  longint wt_first_edge;
  longint wt_last_edge;

  // BIST window
  bit     bist_window;
  bit     bist_opened;
  longint bist_open_cycle;

  // register master
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  bit          csr_busy;
  csr_item_t   csr_current;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  int          aw_delay;
  int          w_delay;
  int          ar_delay;
  int          csr_stall_percent;
  bit          csr_response_hold;
  logic [1:0]  b_sampled;
  logic [31:0] r_sampled_data;
  logic [1:0]  r_sampled_resp;
  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  b_waiting_resp;
  logic [33:0] r_waiting_beat;
  logic [7:0]  tag_counter;
  bit          csr_done      [0:255];
  logic [31:0] csr_done_data [0:255];
  logic [1:0]  csr_done_resp [0:255];

  // register shadows
  logic [31:0] cur_layer;
  logic [31:0] cur_scale;
  logic [31:0] cur_irq_enable;

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  task automatic fail(input string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Inputs change a fifth of a period after the rising edge, and outputs are
  // judged at the falling edge, so the bench reads settled values in RTL and in
  // zero-delay netlists alike. A handshake seen at the falling edge completes
  // at the next rising edge and is committed at the drive point after it.

  initial begin : cycle_loop
    bit reg_edge;

    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    x_tvalid    = 1'b0;
    x_tdata     = '0;
    x_tlast     = 1'b0;
    h_tready    = 1'b0;
    wt_tvalid   = 1'b0;
    wt_tdata    = '0;
    wt_tlast    = 1'b0;
    csr_awvalid = 1'b0;
    csr_awaddr  = '0;
    csr_wvalid  = 1'b0;
    csr_wdata   = '0;
    csr_wstrb   = '0;
    csr_bready  = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr  = '0;
    csr_rready  = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    cycle       = 0;

    forever begin
      @(posedge clk_core);
      cycle++;
      #(drive_delay_ns);
      reg_edge = (clk_reg === 1'b1);

      drive_core_reset();
      if (reg_edge) drive_reg_reset();

      commit_wt();
      commit_x();
      drive_wt();
      drive_x();
      drive_h_ready();
      if (reg_edge) begin
        commit_csr();
        drive_csr();
      end

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
      -> drive_done;

      @(negedge clk_core);
      sample_core();
      if (clk_reg === 1'b0) sample_reg();
      -> sample_done;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic drive_core_reset();
    if (core_since_fall < 1000000) core_since_fall++;
    if (core_since_rise < 1000000) core_since_rise++;
    if (core_reset_hold > 0) begin
      if (rst_core_n === 1'b1) begin
        core_since_fall = 0;
        flush_core();
      end
      rst_core_n = 1'b0;
      core_reset_hold--;
    end else if (rst_core_n !== 1'b1) begin
      rst_core_n       = 1'b1;
      core_since_rise  = 0;
      core_rise_cycle  = cycle;
      core_port_opened = 1'b0;
      h_clear_watch    = 1'b1;
    end
  endtask

  task automatic drive_reg_reset();
    if (reg_since_fall < 1000000) reg_since_fall++;
    if (reg_since_rise < 1000000) reg_since_rise++;
    if (reg_reset_hold > 0) begin
      if (rst_reg_n === 1'b1) begin
        reg_since_fall = 0;
        b_waiting      = 1'b0;
        r_waiting      = 1'b0;
        abandon_csr();
      end
      rst_reg_n = 1'b0;
      reg_reset_hold--;
    end else if (rst_reg_n !== 1'b1) begin
      rst_reg_n       = 1'b1;
      reg_since_rise  = 0;
      reg_port_opened = 1'b0;
    end
  endtask

  // A register reset ends the transfer in progress, which then completes
  // with an unknown response.
  task automatic abandon_csr();
    if (!csr_busy) return;
    csr_done_resp[csr_current.tag] = 2'bxx;
    csr_done_data[csr_current.tag] = 'x;
    csr_done[csr_current.tag]      = 1'b1;
    csr_busy                       = 1'b0;
    aw_fire                        = 1'b0;
    w_fire                         = 1'b0;
    ar_fire                        = 1'b0;
    b_fire                         = 1'b0;
    r_fire                         = 1'b0;
  endtask

  // A core reset aborts all traffic in flight, so its expectations go too.
  task automatic flush_core();
    x_queue.delete();
    wt_queue.delete();
    h_queue.delete();
    x_tvalid                 = 1'b0;
    wt_tvalid                = 1'b0;
    x_fire                   = 1'b0;
    wt_fire                  = 1'b0;
    h_fire                   = 1'b0;
    wt_in_packet             = 1'b0;
    steps_live               = 0;
    h_waiting                = 1'b0;
    vectors_since_core_reset = 0;
    bist_window              = 1'b0;
  endtask

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  task automatic commit_wt();
    wt_item_t item;
    if (!wt_fire) return;
    wt_fire   = 1'b0;
    wt_tvalid = 1'b0;
    if (wt_queue.size() == 0) begin
      fail("weight beat accepted with none offered");
      return;
    end
    item = wt_queue.pop_front();
    wt_beats_accepted++;
    if (wt_first_edge < 0) wt_first_edge = cycle;
    wt_last_edge = cycle;
    wt_in_packet = !item.last;
  endtask

  task automatic commit_x();
    x_item_t item;
    if (!x_fire) return;
    x_fire   = 1'b0;
    x_tvalid = 1'b0;
    if (x_queue.size() == 0) begin
      fail("x beat accepted with none offered");
      return;
    end
    item = x_queue.pop_front();
    x_beats_accepted++;
    x_idle_cycles = 0;
    if (item.first) begin
      x_step_gap          = cycle - x_last_edge;
      last_started_serial = item.serial;
      x_first_edge        = cycle;
      steps_live++;
      if (steps_live > 3)
        fail($sformatf("%0d timesteps live at once, more than one sending, one finished and one accumulating", steps_live));
    end
    x_last_edge = cycle;
  endtask

  task automatic drive_wt();
    wt_item_t item;
    if (rst_core_n !== 1'b1) begin
      wt_tvalid = 1'b0;
      return;
    end
    if (wt_tvalid) return;
    if (wt_hold || wt_queue.size() == 0) return;
    if (wt_stall_percent != 0 && chance(wt_stall_percent)) return;
    item      = wt_queue[0];
    wt_tvalid = 1'b1;
    wt_tdata  = item.data;
    wt_tlast  = item.last;
  endtask

  task automatic drive_x();
    x_item_t item;
    if (x_idle_cycles < 1000000) x_idle_cycles++;
    if (rst_core_n !== 1'b1) begin
      x_tvalid = 1'b0;
      return;
    end
    if (x_tvalid) return;
    if (x_hold || x_queue.size() == 0) return;
    item = x_queue[0];
    if (item.first && int'(item.serial) > cfg_ready_serial) return;
    if (x_after_load && wt_queue.size() != 0) return;
    if (x_stall_percent != 0 && chance(x_stall_percent)) return;
    x_tvalid = 1'b1;
    x_tdata  = item.data;
    x_tlast  = item.last;
  endtask

  task automatic drive_h_ready();
    case (h_mode)
      H_READY_HIGH: h_tready = 1'b1;
      H_READY_LOW:  h_tready = 1'b0;
      default: begin
        if (h_pause > 0) begin
          h_pause--;
          h_tready = 1'b0;
        end else if (chance(1)) begin
          h_pause  = 20 + int'(random_word() % 60);
          h_tready = 1'b0;
        end else begin
          h_tready = chance(h_ready_percent);
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  function automatic string core_reset_edge();
    if (rst_core_n !== 1'b1) return $sformatf("clk_core edge %0d after rst_core_n fell", core_since_fall + 1);
    return $sformatf("clk_core edge %0d after rst_core_n rose", core_since_rise + 1);
  endfunction

  // The port rules hold from the first edge after rst_core_n falls: the
  // readies and h_tvalid close at the pin, ahead of the synchronized reset.
  task automatic sample_core();
    h_item_t expected;
    bit      closed;

    x_fire  = (x_tvalid === 1'b1) && (x_tready === 1'b1);
    wt_fire = (wt_tvalid === 1'b1) && (wt_tready === 1'b1);
    h_fire  = (h_tvalid === 1'b1) && (h_tready === 1'b1);

    closed = (rst_core_n !== 1'b1) || (core_since_rise + 1 < CORE_PORT_OPEN_FIRST);

    // ports open within their window after the release
    if (rst_core_n === 1'b1 && !core_port_opened) begin
      if (x_tready === 1'b1 || wt_tready === 1'b1) begin
        core_port_opened = 1'b1;
        $display("cycle %0d: stream ports open at clk_core edge %0d after rst_core_n rose", cycle, core_since_rise + 1);
        if (core_since_rise + 1 < CORE_PORT_OPEN_FIRST)
          fail($sformatf("ready high at clk_core edge %0d after rst_core_n rose (x_tready %b wt_tready %b)",
                         core_since_rise + 1, x_tready, wt_tready));
      end else if (core_since_rise + 1 >= CORE_PORT_OPEN_LAST) begin
        core_port_opened = 1'b1;
        fail($sformatf("x_tready and wt_tready still low at clk_core edge %0d after rst_core_n rose",
                       core_since_rise + 1));
      end
    end

    if ($isunknown({x_tready, wt_tready, h_tvalid}))
      fail($sformatf("unknown stream control at %s: x_tready %b wt_tready %b h_tvalid %b",
                     core_reset_edge(), x_tready, wt_tready, h_tvalid));
    if (h_tvalid === 1'b1 && $isunknown({h_tlast, h_tdata}))
      fail($sformatf("unknown h beat %b %h", h_tlast, h_tdata));

    // ports closed in and after a core reset
    // Every transfer in that time fails, and an h beat taken then is left
    // out of the scoreboard, whose expectations went at the fall.
    if (closed) begin
      if (rst_core_n !== 1'b1 && (x_tready !== 1'b0 || wt_tready !== 1'b0))
        fail($sformatf("ready high at %s (x_tready %b wt_tready %b)", core_reset_edge(), x_tready, wt_tready));
      if (h_tvalid !== 1'b0)
        fail($sformatf("h_tvalid high in or right after a core reset, at %s: h_tdata %h h_tlast %b",
                       core_reset_edge(), h_tdata, h_tlast));
      if (x_fire || wt_fire || h_fire)
        fail($sformatf("beat accepted in or right after a core reset, at %s (x %b weight %b h %b)",
                       core_reset_edge(), x_fire, wt_fire, h_fire));
    end

    // h cleared from the rise of rst_core_n up to the next beat offered: one
    // report a release
    if (h_clear_watch && rst_core_n === 1'b1) begin
      if (h_tvalid === 1'b1 && !closed) begin
        h_clear_watch = 1'b0;
      end else if (h_tvalid !== 1'b0 || h_tdata !== 64'h0 || h_tlast !== 1'b0) begin
        h_clear_watch = 1'b0;
        fail($sformatf("h not cleared at %s: h_tvalid %b h_tdata %h h_tlast %b",
                       core_reset_edge(), h_tvalid, h_tdata, h_tlast));
      end
    end

    // load and timestep exclusion
    if (x_fire && wt_fire)
      fail("x beat and weight beat accepted in one cycle");
    if (wt_in_packet && x_tready === 1'b1)
      fail("x_tready high inside a load packet");
    if (!wt_in_packet && steps_live > 0 && wt_tready === 1'b1)
      fail($sformatf("wt_tready high with %0d timesteps outstanding", steps_live));
    if (bist_window && (x_tready === 1'b1 || wt_tready === 1'b1)) begin
      bist_window     = 1'b0;
      bist_opened     = 1'b1;
      bist_open_cycle = cycle;
    end

    // h held while stalled
    if (h_waiting) begin
      if (h_tvalid !== 1'b1)
        fail("h_tvalid fell before its beat was accepted");
      else if ({h_tlast, h_tdata} !== h_waiting_beat)
        fail($sformatf("h beat changed while stalled: %h became %h", h_waiting_beat, {h_tlast, h_tdata}));
    end
    h_waiting      = !closed && (h_tvalid === 1'b1) && !h_fire;
    h_waiting_beat = {h_tlast, h_tdata};

    // scoreboard
    if (h_fire && !closed) begin
      h_beats_seen++;
      if (h_queue.size() == 0) begin
        fail($sformatf("unexpected h beat %h last %b", h_tdata, h_tlast));
      end else begin
        expected = h_queue.pop_front();
        if (h_tlast !== expected.last)
          fail($sformatf("h beat %0d: h_tlast %b, expected %b", h_beats_seen - 1, h_tlast, expected.last));
        if (expected.check) begin
          h_beats_checked++;
          if (h_tdata !== expected.data)
            fail($sformatf("h beat %0d: h_tdata %h, expected %h", h_beats_seen - 1, h_tdata, expected.data));
        end
        if (expected.last) begin
          vectors_since_core_reset++;
          steps_live--;
          h_last_edge = cycle + 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Register master
  // ==========================================================================

  task automatic commit_csr();
    if (aw_fire) begin
      aw_fire     = 1'b0;
      csr_awvalid = 1'b0;
      aw_done     = 1'b1;
    end
    if (w_fire) begin
      w_fire     = 1'b0;
      csr_wvalid = 1'b0;
      w_done     = 1'b1;
    end
    if (ar_fire) begin
      ar_fire     = 1'b0;
      csr_arvalid = 1'b0;
      ar_done     = 1'b1;
    end
    if (b_fire) begin
      b_fire = 1'b0;
      csr_done_resp[csr_current.tag] = b_sampled;
      csr_done_data[csr_current.tag] = '0;
      csr_done[csr_current.tag]      = 1'b1;
      csr_busy                       = 1'b0;
    end
    if (r_fire) begin
      r_fire = 1'b0;
      csr_done_resp[csr_current.tag] = r_sampled_resp;
      csr_done_data[csr_current.tag] = r_sampled_data;
      csr_done[csr_current.tag]      = 1'b1;
      csr_busy                       = 1'b0;
    end
  endtask

  function automatic int csr_gap();
    return (csr_stall_percent != 0) ? int'(random_word() % 4) : 0;
  endfunction

  task automatic drive_csr();
    if (rst_reg_n !== 1'b1) begin
      csr_awvalid = 1'b0;
      csr_wvalid  = 1'b0;
      csr_arvalid = 1'b0;
      return;
    end

    if (!csr_busy && csr_queue.size() != 0 &&
        !(csr_stall_percent != 0 && chance(csr_stall_percent))) begin
      csr_current = csr_queue.pop_front();
      csr_busy    = 1'b1;
      aw_done     = 1'b0;
      w_done      = 1'b0;
      ar_done     = 1'b0;
      aw_delay    = csr_gap();
      w_delay     = csr_gap();
      ar_delay    = csr_gap();
    end

    if (csr_busy && csr_current.write) begin
      if (!aw_done && !csr_awvalid) begin
        if (aw_delay == 0) begin
          csr_awvalid = 1'b1;
          csr_awaddr  = csr_current.address;
        end else aw_delay--;
      end
      if (!w_done && !csr_wvalid) begin
        if (w_delay == 0) begin
          csr_wvalid = 1'b1;
          csr_wdata  = csr_current.data;
          csr_wstrb  = csr_current.strobe;
        end else w_delay--;
      end
    end
    if (csr_busy && !csr_current.write && !ar_done && !csr_arvalid) begin
      if (ar_delay == 0) begin
        csr_arvalid = 1'b1;
        csr_araddr  = csr_current.address;
      end else ar_delay--;
    end

    if (csr_response_hold) begin
      csr_bready = 1'b0;
      csr_rready = 1'b0;
    end else begin
      csr_bready = (csr_stall_percent != 0) ? chance(60) : 1'b1;
      csr_rready = (csr_stall_percent != 0) ? chance(60) : 1'b1;
    end
  endtask

  function automatic string reg_reset_edge();
    if (rst_reg_n !== 1'b1) return $sformatf("clk_reg edge %0d after rst_reg_n fell", reg_since_fall + 1);
    return $sformatf("clk_reg edge %0d after rst_reg_n rose", reg_since_rise + 1);
  endfunction

  // The port rules hold from the first edge after rst_reg_n falls: the
  // readies, responses and csr_irq close at the pin.
  task automatic sample_reg();
    bit closed;

    aw_fire = (csr_awvalid === 1'b1) && (csr_awready === 1'b1);
    w_fire  = (csr_wvalid === 1'b1) && (csr_wready === 1'b1);
    ar_fire = (csr_arvalid === 1'b1) && (csr_arready === 1'b1);
    b_fire  = (csr_bvalid === 1'b1) && (csr_bready === 1'b1);
    r_fire  = (csr_rvalid === 1'b1) && (csr_rready === 1'b1);

    closed = (rst_reg_n !== 1'b1) || (reg_since_rise + 1 < REG_PORT_OPEN_FIRST);

    // port opens within its window after the release
    if (rst_reg_n === 1'b1 && !reg_port_opened) begin
      if (csr_awready === 1'b1 || csr_wready === 1'b1 || csr_arready === 1'b1) begin
        reg_port_opened = 1'b1;
        $display("cycle %0d: register port open at clk_reg edge %0d after rst_reg_n rose", cycle, reg_since_rise + 1);
        if (reg_since_rise + 1 < REG_PORT_OPEN_FIRST)
          fail($sformatf("register port ready at clk_reg edge %0d after rst_reg_n rose", reg_since_rise + 1));
      end else if (reg_since_rise + 1 >= REG_PORT_OPEN_LAST) begin
        reg_port_opened = 1'b1;
        fail($sformatf("register port still closed at clk_reg edge %0d after rst_reg_n rose", reg_since_rise + 1));
      end
    end

    if ($isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq}))
      fail($sformatf("unknown register port control at %s", reg_reset_edge()));

    // port closed in and after a register reset
    // Every transfer in that time fails. A response taken then belongs to
    // the transfer abandoned at the fall and completes nothing.
    if (closed) begin
      if (rst_reg_n !== 1'b1 && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0))
        fail($sformatf("register port ready at %s", reg_reset_edge()));
      if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
        fail($sformatf("register response in or right after a register reset, at %s (csr_bvalid %b csr_rvalid %b)",
                       reg_reset_edge(), csr_bvalid, csr_rvalid));
      if (csr_irq !== 1'b0)
        fail($sformatf("csr_irq high in or right after a register reset, at %s", reg_reset_edge()));
      if (aw_fire || w_fire || ar_fire || b_fire || r_fire)
        fail($sformatf("transfer in or right after a register reset, at %s (aw %b w %b ar %b b %b r %b)",
                       reg_reset_edge(), aw_fire, w_fire, ar_fire, b_fire, r_fire));
      b_fire    = 1'b0;
      r_fire    = 1'b0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end

    // responses only to outstanding requests, held until taken
    if (csr_bvalid === 1'b1 && !(csr_busy && csr_current.write && aw_done && w_done))
      fail("write response without a complete write request");
    if (csr_rvalid === 1'b1 && !(csr_busy && !csr_current.write && ar_done))
      fail("read response without a read request");
    if (b_waiting && (csr_bvalid !== 1'b1 || csr_bresp !== b_waiting_resp))
      fail("write response dropped or changed before it was taken");
    if (r_waiting && (csr_rvalid !== 1'b1 || {csr_rresp, csr_rdata} !== r_waiting_beat))
      fail("read response dropped or changed before it was taken");
    b_waiting      = (csr_bvalid === 1'b1) && !b_fire;
    b_waiting_resp = csr_bresp;
    r_waiting      = (csr_rvalid === 1'b1) && !r_fire;
    r_waiting_beat = {csr_rresp, csr_rdata};

    b_sampled      = csr_bresp;
    r_sampled_data = csr_rdata;
    r_sampled_resp = csr_rresp;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_done);
  endtask

  function automatic logic [7:0] post_access(input bit write, input logic [11:0] address,
                                             input logic [31:0] data, input logic [3:0] strobe);
    csr_item_t  item;
    logic [7:0] tag;
    tag              = tag_counter;
    tag_counter      = tag_counter + 8'd1;
    csr_done[tag]    = 1'b0;
    item.write       = write;
    item.address     = address;
    item.data        = data;
    item.strobe      = strobe;
    item.tag         = tag;
    csr_queue.push_back(item);
    return tag;
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output logic [1:0] response);
    logic [7:0] tag;
    tag = post_access(write, address, data, strobe);
    while (!csr_done[tag]) @(drive_done);
    read_data = csr_done_data[tag];
    response  = csr_done_resp[tag];
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [31:0] ignored;
    logic [1:0]  response;
    logic [31:0] mask;
    reg_access(1'b1, address, data, strobe, ignored, response);
    if (response !== expected)
      fail($sformatf("write %h to 0x%03h: response %b, expected %b", data, address, response, expected));
    if (response === RESP_OKAY) begin
      mask = strobe_mask(strobe);
      case (address & 12'hFFC)
        REG_LAYER:      cur_layer      = ((cur_layer & ~mask) | (data & mask)) & LAYER_MASK;
        REG_SCALE:      cur_scale      = ((cur_scale & ~mask) | (data & mask)) & SCALE_MASK;
        REG_IRQ_ENABLE: cur_irq_enable = ((cur_irq_enable & ~mask) | (data & mask)) & 32'h7;
        default: ;
      endcase
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    reg_access(1'b0, address, '0, 4'h0, data, response);
    if (response !== expected)
      fail($sformatf("read 0x%03h: response %b, expected %b", address, response, expected));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic irq_check(input logic expected, input string when);
    wait_cycles(6);
    if (csr_irq !== expected)
      fail($sformatf("csr_irq %b %s, expected %b", csr_irq, when, expected));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic read_case(input string name);
    string folder;
    int    x_total;
    int    h_total;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    need_file({folder, "meta.hex"});
    need_file({folder, "steps.hex"});
    need_file({folder, "x.hex"});
    need_file({folder, "h.hex"});
    $readmemh({folder, "meta.hex"}, meta_mem);
    load_count   = int'(meta_mem[0]);
    step_count   = int'(meta_mem[1]);
    x_total      = int'(meta_mem[2]);
    h_total      = int'(meta_mem[3]);
    case_error   = meta_mem[4];
    reload_count = int'(meta_mem[6]);
    if (load_count > LOAD_DEPTH || step_count > STEP_DEPTH || step_count == 0 ||
        x_total > BEAT_DEPTH || h_total > BEAT_DEPTH || reload_count > RELOAD_DEPTH) begin
      fail($sformatf("case %s: sizes out of range", name));
      $display("BENCH FAIL");
      $finish;
    end
    if (load_count > 0) begin
      need_file({folder, "load.hex"});
      $readmemh({folder, "load.hex"}, load_mem);
    end
    if (reload_count > 0) begin
      need_file({folder, "reload.hex"});
      $readmemh({folder, "reload.hex"}, reload_mem);
    end
    $readmemh({folder, "steps.hex"}, steps_mem);
    $readmemh({folder, "x.hex"}, x_mem);
    $readmemh({folder, "h.hex"}, h_mem);
    has_predicted = file_exists({folder, "predicted.hex"});
    if (has_predicted) $readmemh({folder, "predicted.hex"}, predicted_mem);

    x_offset[0] = 0;
    h_offset[0] = 0;
    for (int step = 0; step < step_count; step++) begin
      x_offset[step + 1] = x_offset[step] + int'(steps_mem[step][63:48]);
      h_offset[step + 1] = h_offset[step] + int'(steps_mem[step][47:32]);
    end
    if (x_offset[step_count] != x_total || h_offset[step_count] != h_total)
      fail($sformatf("case %s: steps.hex beat counts disagree with meta.hex", name));
    $display("case %s: %0d load beats, %0d timesteps, %0d x beats, %0d h beats, ERROR %h",
             name, load_count, step_count, x_total, h_total, case_error);
  endtask

  function automatic logic [3:0] header_target(input int index);
    return load_mem[index][3:0];
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic push_load(input int first, input int count);
    wt_item_t item;
    for (int index = first; index < first + count; index++) begin
      item.last = load_mem[index][128];
      item.data = load_mem[index][127:0];
      wt_queue.push_back(item);
    end
  endtask

  task automatic push_reload();
    wt_item_t item;
    for (int index = 0; index < reload_count; index++) begin
      item.last = reload_mem[index][128];
      item.data = reload_mem[index][127:0];
      wt_queue.push_back(item);
    end
  endtask

  // Packets of h(0) and c(0) taken out of load.hex, in their order.
  task automatic push_state_packets();
    int  index;
    bit  keep;
    wt_item_t item;
    index = 0;
    keep  = 1'b0;
    for (int beat = 0; beat < load_count; beat++) begin
      if (index == beat) keep = (header_target(beat) == 4'd4) || (header_target(beat) == 4'd5);
      if (keep) begin
        item.last = load_mem[beat][128];
        item.data = load_mem[beat][127:0];
        wt_queue.push_back(item);
      end
      if (load_mem[beat][128]) index = beat + 1;
    end
  endtask

  // The same h(0) and c(0) words, each packet started one word below its
  // address so that its writes wrap at the target's depth. Unlisted header
  // bits carry a pattern, which the engine ignores.
  task automatic push_wrapped_state_packets();
    int           start;
    int           depth;
    logic [127:0] header;
    wt_item_t     item;
    start = 0;
    for (int beat = 0; beat < load_count; beat++) begin
      if (load_mem[beat][128]) begin
        depth = (header_target(start) == 4'd4) ? 64 : 8;
        if ((header_target(start) == 4'd4 || header_target(start) == 4'd5) &&
            load_mem[start][24:16] == 9'd0 && beat > start) begin
          header         = load_mem[start][127:0];
          header[24:16]  = 9'(depth - 1);
          header[63:32]  = 32'hA5C3_0F96;
          item.last      = 1'b0;
          item.data      = header;
          wt_queue.push_back(item);
          item.data      = '0;
          wt_queue.push_back(item);
          for (int word = start + 1; word <= beat; word++) begin
            item.last = load_mem[word][128];
            item.data = load_mem[word][127:0];
            wt_queue.push_back(item);
          end
        end
        start = beat + 1;
      end
    end
  endtask

  task automatic wait_load_done();
    while (wt_queue.size() != 0 || wt_tvalid) @(drive_done);
  endtask

  task automatic load_case();
    push_load(0, load_count);
    wait_load_done();
  endtask

  task automatic push_steps(input int first, input int count, input bit check, output int first_serial);
    x_item_t x_item;
    h_item_t h_item;
    first_serial = serial_counter + 1;
    for (int step = first; step < first + count; step++) begin
      serial_counter++;
      for (int beat = x_offset[step]; beat < x_offset[step + 1]; beat++) begin
        x_item.first  = (beat == x_offset[step]);
        x_item.serial = serial_counter;
        x_item.last   = x_mem[beat][64];
        x_item.data   = x_mem[beat][63:0];
        x_queue.push_back(x_item);
      end
      for (int beat = h_offset[step]; beat < h_offset[step + 1]; beat++) begin
        h_item.check = check;
        h_item.last  = h_mem[beat][64];
        h_item.data  = h_mem[beat][63:0];
        h_queue.push_back(h_item);
      end
    end
  endtask

  // One timestep of a layer of 8 cells and 8 inputs, with LAYER already
  // written: the case's first x beat and one h beat, left unchecked
  task automatic push_short_step();
    x_item_t x_item;
    h_item_t h_item;
    serial_counter++;
    x_item.first  = 1'b1;
    x_item.serial = serial_counter;
    x_item.last   = 1'b1;
    x_item.data   = x_mem[0][63:0];
    h_item.check  = 1'b0;
    h_item.last   = 1'b1;
    h_item.data   = '0;
    x_queue.push_back(x_item);
    h_queue.push_back(h_item);
    cfg_ready_serial = serial_counter;
  endtask

  task automatic write_config(input int step);
    if (steps_mem[step][127:96] !== cur_layer) reg_write(REG_LAYER, steps_mem[step][127:96]);
    if (steps_mem[step][95:64] !== cur_scale) reg_write(REG_SCALE, steps_mem[step][95:64]);
  endtask

  // Each timestep's configuration is written once the previous timestep has
  // sampled its own, so x(t+1) can follow x(t) without a gap.
  task automatic write_configs(input int first, input int count, input int first_serial);
    for (int offset = 0; offset < count; offset++) begin
      if (offset > 0)
        while (last_started_serial < first_serial + offset - 1) @(drive_done);
      write_config(first + offset);
      cfg_ready_serial = first_serial + offset;
    end
  endtask

  // Configuration writes that run beside the test's own sequence.
  task automatic start_configs(input int first, input int count, input int first_serial);
    config_writers++;
    fork
      begin
        write_configs(first, count, first_serial);
        config_writers--;
      end
    join_none
  endtask

  task automatic wait_configs();
    while (config_writers != 0) @(drive_done);
  endtask

  task automatic wait_traffic_done();
    while (x_queue.size() != 0 || x_tvalid || h_queue.size() != 0 ||
           wt_queue.size() != 0 || wt_tvalid) @(drive_done);
  endtask

  task automatic run_steps(input int first, input int count, input bit check = 1'b1);
    int first_serial;
    push_steps(first, count, check, first_serial);
    write_configs(first, count, first_serial);
    wait_traffic_done();
  endtask

  function automatic logic [31:0] step_errors(input int first, input int count);
    logic [31:0] bits;
    bits = '0;
    for (int step = first; step < first + count; step++) bits |= steps_mem[step][31:0];
    return bits;
  endfunction

  // Idle checks after a case, leaving ERROR and IRQ_STATUS clear.
  task automatic finish_case(input logic [31:0] expected_error, input bit check_error = 1'b1);
    logic [31:0] data;
    wait_cycles(8);
    reg_check(REG_STATUS, 32'h0, 32'h7);
    reg_check(REG_TIMESTEP_COUNT, vectors_since_core_reset);
    if (check_error) begin
      reg_check(REG_ERROR, expected_error);
      if (expected_error != 0) reg_check(REG_IRQ_STATUS, 32'h4, 32'h4);
    end
    reg_write(REG_ERROR, 32'h7);
    reg_check(REG_ERROR, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_check(REG_IRQ_STATUS, 32'h0);
    irq_check(1'b0, "with IRQ_STATUS clear");
  endtask

  task automatic report_timestep(input string label);
    $display("%s: first x beat at cycle %0d, last h beat at cycle %0d, %0d cycles",
             label, x_first_edge, h_last_edge, h_last_edge - x_first_edge);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // One AXI4-Lite transfer on clk_scan, driven a fifth of a period after the
  // rising edge and sampled at the falling edge. A transfer that is not
  // answered within the limit fails.
  task automatic scan_reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit answered;
    int waited;

    @(posedge clk_scan);
    #(SCAN_PERIOD_NS / 5.0);
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    if (write) begin
      csr_awvalid = 1'b1;
      csr_awaddr  = address;
      csr_wvalid  = 1'b1;
      csr_wdata   = data;
      csr_wstrb   = 4'hF;
    end else begin
      csr_arvalid = 1'b1;
      csr_araddr  = address;
    end

    address_done = !write;
    data_done    = !write;
    answered     = 1'b0;
    read_data    = 'x;
    response     = 'x;
    waited       = 0;
    while (!answered && waited < 200) begin
      @(negedge clk_scan);
      if (write) begin
        address_done |= (csr_awready === 1'b1);
        data_done    |= (csr_wready === 1'b1);
        if (csr_bvalid === 1'b1) begin
          answered = 1'b1;
          response = csr_bresp;
        end
      end else begin
        address_done |= (csr_arready === 1'b1);
        if (csr_rvalid === 1'b1) begin
          answered  = 1'b1;
          read_data = csr_rdata;
          response  = csr_rresp;
        end
      end
      @(posedge clk_scan);
      #(SCAN_PERIOD_NS / 5.0);
      if (address_done) begin
        csr_awvalid = 1'b0;
        csr_arvalid = 1'b0;
      end
      if (data_done) csr_wvalid = 1'b0;
      waited++;
    end
    if (!answered && write)
      fail($sformatf("no answer on clk_scan to the write of 0x%03h in test mode", address));
    if (!answered && !write)
      fail($sformatf("no answer on clk_scan to the read of 0x%03h in test mode", address));
  endtask

  // Test mode with the scan clock on both trees: the functional clocks stop,
  // scan_mode rises with scan_en low, and the registers and the core answer
  // on clk_scan. The internal resets are held inactive in test mode, and the
  // reset pins stay high.
  task automatic test_mode_access();
    logic [31:0] data;
    logic [1:0]  response;
    int          polls;

    wait_cycles(8);
    functional_clocks_stop = 1'b1;
    wait (functional_clocks_stopped);
    #(period_ns);
    scan_en        = 1'b0;
    scan_mode      = 1'b1;
    scan_clock_run = 1'b1;
    repeat (4) @(posedge clk_scan);

    scan_reg_access(1'b0, REG_ID, '0, data, response);
    if (data !== ID_VALUE || response !== RESP_OKAY)
      fail($sformatf("ID reads %h with response %b in test mode", data, response));

    // the core grants BIST and runs it on clk_scan
    scan_reg_access(1'b1, REG_BIST_CONTROL, 32'h1, data, response);
    if (response !== RESP_OKAY) fail($sformatf("BIST start in test mode answered %b", response));
    polls = 0;
    do begin
      repeat (200) @(posedge clk_scan);
      scan_reg_access(1'b0, REG_BIST_RESULT, '0, data, response);
      polls++;
    end while (data[8] !== 1'b1 && polls < 20);
    if (data !== 32'h100 || response !== RESP_OKAY)
      fail($sformatf("BIST_RESULT reads %h with response %b after BIST in test mode", data, response));
    $display("config: ID and BIST answered on clk_scan in test mode");
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  // Read fault of one macro position, placed in all eight partitions: bit
  // FAULT_BIT of word FAULT_ADDRESS reads as FAULT_VALUE. Positions are
  // 4 element + bank (even, odd, pointer, accumulator). Over each kind of
  // bank every address bit is 0 in one fault and 1 in another.
  localparam int FAULT_ADDRESS [16] = '{'h00, 'hFF, 'h0F, 'h00,
                                        'hFF, 'h00, 'hF0, 'h3F,
                                        'h5A, 'hC3, 'h96, 'h15,
                                        'hA5, 'h3C, 'h69, 'h2A};
  localparam int FAULT_BIT     [16] = '{0,    5,    0,    63,
                                        127,  100,  63,   0,
                                        64,   31,   32,   31,
                                        63,   96,   17,   32};
  localparam bit FAULT_VALUE   [16] = '{1,    0,    1,    0,
                                        0,    1,    0,    1,
                                        0,    1,    1,    0,
                                        1,    0,    0,    1};

  // Fault of one macro position, placed in all eight partitions: a read
  // fault, or with transition set a bit of the word that cannot change to
  // value
  task automatic inject_fault(input int position, input bit transition, input int address,
                              input int bit_index, input logic value);
    fakeram_256x128_fault::position   = -1;
    fakeram_256x64_fault::position    = -1;
    fakeregfile_64x64_fault::position = -1;
    if (position < 0) return;
    case (position % 4)
      0, 1: begin
        fakeram_256x128_fault::address    = address;
        fakeram_256x128_fault::bit_index  = bit_index;
        fakeram_256x128_fault::value      = value;
        fakeram_256x128_fault::transition = transition;
        fakeram_256x128_fault::position   = position;
      end
      2: begin
        fakeram_256x64_fault::address    = address;
        fakeram_256x64_fault::bit_index  = bit_index;
        fakeram_256x64_fault::value      = value;
        fakeram_256x64_fault::transition = transition;
        fakeram_256x64_fault::position   = position;
      end
      default: begin
        fakeregfile_64x64_fault::address    = address;
        fakeregfile_64x64_fault::bit_index  = bit_index;
        fakeregfile_64x64_fault::value      = value;
        fakeregfile_64x64_fault::transition = transition;
        fakeregfile_64x64_fault::position   = position;
      end
    endcase
  endtask

  task automatic place_fault(input int position);
    if (position < 0) inject_fault(-1, 1'b0, 0, 0, 1'b0);
    else inject_fault(position, 1'b0, FAULT_ADDRESS[position], FAULT_BIT[position], FAULT_VALUE[position]);
  endtask

  // One BIST from idle, streams closed until it ends, with the case's load
  // offered meanwhile if asked
  task automatic run_bist(input logic [7:0] expected_fail, input string label, input bit offer_load);
    longint start_cycle;
    bist_opened = 1'b0;
    reg_write(REG_BIST_CONTROL, 32'h1);
    bist_window = 1'b1;
    start_cycle = cycle;
    if (offer_load) push_load(0, load_count);
    while (!bist_opened) @(drive_done);

    // March C- makes ten passes of one access over 256 addresses
    if (bist_open_cycle - start_cycle < 2560)
      fail($sformatf("%s: BIST ended after %0d cycles, shorter than March C- over 256 words",
                     label, bist_open_cycle - start_cycle));
    reg_check(REG_BIST_RESULT, {23'd0, 1'b1, expected_fail});
    reg_check(REG_BIST_CONTROL, 32'h0);
  endtask

  // A register reset during a BIST request, asserted at the clk_reg edge
  // that completes the write or a number of clk_reg cycles later. Only with
  // no delay does the request fall before the core decides, and the later
  // ones abort a granted BIST. The write gets no response, and START and
  // DONE stay 0.
  task automatic withdraw_bist_request(input int delay);
    logic [7:0] tag;
    longint     start_cycle;
    tag = post_access(1'b1, REG_BIST_CONTROL, 32'h1, 4'hF);
    while (!(csr_busy && csr_current.tag == tag && (aw_fire || aw_done) && (w_fire || w_done)))
      @(sample_done);
    repeat (2 * delay) @(sample_done);
    bist_opened    = 1'b0;
    bist_window    = 1'b1;
    reg_reset_hold = 2;
    while (rst_reg_n !== 1'b0) @(drive_done);
    start_cycle    = cycle;
    cur_layer      = LAYER_RESET;
    cur_scale      = SCALE_RESET;
    cur_irq_enable = 32'h0;
    while (!csr_done[tag]) @(drive_done);
    while (!bist_opened && cycle < start_cycle + 200) @(drive_done);
    if (!bist_opened)
      fail($sformatf("streams still closed 200 cycles after a register reset %0d cycles into a BIST request", delay));
    bist_window = 1'b0;
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h7);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    read_case("workload");
    load_case();
    run_steps(0, step_count);
    report_timestep("workload");
    if (has_predicted) $display("workload: model predicts %0d cycles", predicted_mem[0]);
    $display("FIGURE timestep_cycles %0d", h_last_edge - x_first_edge);
    finish_case(case_error);
  endtask

  task automatic test_peak();
    read_case("workload");
    load_case();
    read_case("peak");
    load_case();
    run_steps(0, step_count);
    report_timestep("peak");
    if (has_predicted) $display("peak: model predicts %0d cycles", predicted_mem[0]);
    // power window: the dense timestep alone, clk_core edge n at (n - 0.5) periods
    $display("FIGURE peak_start_ns %0.1f", (real'(x_first_edge) - 0.5) * period_ns);
    $display("FIGURE peak_end_ns %0.1f", (real'(h_last_edge) - 0.5) * period_ns);
    finish_case(case_error);
  endtask

  // A core reset of the given length in clk_core periods, asserted while
  // the h beat of a short timestep is held, with h_tready low throughout or
  // high from the fall
  task automatic core_reset_on_held_beat(input int periods, input bit ready_from_fall);
    h_mode = H_READY_LOW;
    push_short_step();
    while (h_tvalid !== 1'b1) @(drive_done);
    wait_cycles(2);

    // both at the next drive point
    core_reset_hold = periods;
    if (ready_from_fall) h_mode = H_READY_HIGH;
    while (rst_core_n !== 1'b0) @(drive_done);
    while (rst_core_n !== 1'b1) @(drive_done);
    while (!core_port_opened) @(drive_done);
    wait_cycles(8);
  endtask

  task automatic test_reset_core();
    int          serial;
    int          base;

    read_case("reset_core");
    if (reload_count == 0) fail("case reset_core has no reload.hex");
    load_case();
    reg_write(REG_IRQ_ENABLE, 32'h5);

    // Core reset in mid-traffic. h_tready is low from a few cycles before the
    // fall until the ports open, so the output buffer is seen to clear with
    // ready low here and with ready high after the pulse below.
    push_steps(0, 1, 1'b0, serial);
    write_configs(0, 1, serial);
    h_mode = H_READY_LOW;
    base = int'(x_beats_accepted);
    while (x_beats_accepted < base + (x_offset[1] + 1) / 2) @(drive_done);
    core_reset_hold = 4;
    while (rst_core_n !== 1'b0) @(drive_done);

    // x beat and header waiting as the reset is released. The aborted
    // timestep had not reached its element-wise phase and the reload holds
    // the same h(0) and c(0), so the repeat is checked in either order.
    push_steps(0, 1, 1'b1, serial);
    cfg_ready_serial = serial;
    push_reload();
    wt_first_edge = -1;
    base = int'(x_beats_accepted);
    wait_cycles(6);
    reg_check(REG_STATUS, 32'h2, 32'h2);
    while (x_beats_accepted == base && wt_first_edge < 0) @(drive_done);
    $display("reset_core: first transfer %0d cycles after rst_core_n rose", cycle - core_rise_cycle);
    h_mode = H_READY_HIGH;
    wait_traffic_done();

    // one-cycle pulse in mid-traffic
    push_steps(0, 1, 1'b0, serial);
    cfg_ready_serial = serial;
    base = int'(x_beats_accepted);
    while (x_beats_accepted < base + 2) @(drive_done);
    core_reset_hold = 1;
    while (rst_core_n !== 1'b0) @(drive_done);

    // STATUS.CORE_RESET follows the pin through the synchronizer, so it is
    // read a few cycles into the stretched reset.
    wait_cycles(6);
    reg_check(REG_STATUS, 32'h2, 32'h2);
    wait_cycles(60);
    reg_check(REG_STATUS, 32'h0, 32'h7);
    reg_check(REG_TIMESTEP_COUNT, 32'h0);

    // registers kept
    reg_check(REG_LAYER, cur_layer);
    reg_check(REG_SCALE, cur_scale);
    reg_check(REG_IRQ_ENABLE, 32'h5);

    // h(0) and c(0) again, then the case with every beat checked
    push_reload();
    wait_load_done();
    run_steps(0, step_count);
    finish_case(step_errors(0, step_count));

    // pulses of each length on a held h beat
    reg_write(REG_LAYER, 32'h0);
    for (int index = 0; index < 8; index++) begin
      core_reset_on_held_beat(CORE_PULSES[index], 1'b0);
      core_reset_on_held_beat(CORE_PULSES[index], 1'b1);
    end
    $display("reset_core: h beat held across core resets of 1 to %0d cycles", CORE_PULSES[7]);

    // the port still passes a beat
    h_mode = H_READY_HIGH;
    push_short_step();
    wait_traffic_done();
    finish_case(32'h0, 1'b0);
  endtask

  // A register reset of the given length in clk_reg periods, asserted while
  // csr_irq is high and the response to a read or a write is held, with its
  // ready low throughout or high from the fall
  task automatic reg_reset_on_held_response(input bit write, input int periods, input bit ready_from_fall);
    logic [7:0] tag;

    // csr_irq set by a short timestep
    reg_write(REG_LAYER, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    push_short_step();
    wait_traffic_done();
    irq_check(1'b1, "after a timestep with IRQ_ENABLE.TIMESTEP set");

    // response held
    csr_response_hold = 1'b1;
    if (write) tag = post_access(1'b1, REG_IRQ_ENABLE, 32'h1, 4'hF);
    else tag = post_access(1'b0, REG_ID, 32'h0, 4'h0);
    while (!(b_waiting || r_waiting)) @(drive_done);

    // register reset
    // The master leaves its readies as they are while the pin is low, so
    // they are raised here, at the drive point of the fall.
    reg_reset_hold = periods;
    while (rst_reg_n !== 1'b0) @(drive_done);
    if (ready_from_fall) begin
      csr_bready = 1'b1;
      csr_rready = 1'b1;
    end
    cur_layer      = LAYER_RESET;
    cur_scale      = SCALE_RESET;
    cur_irq_enable = 32'h0;
    while (rst_reg_n !== 1'b1) @(drive_done);
    while (!reg_port_opened) @(drive_done);
    csr_response_hold = 1'b0;

    // registers back at their reset values
    if (!csr_done[tag]) fail("transfer held across a register reset still open after it");
    reg_check(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h0);
    irq_check(1'b0, "after a register reset");
  endtask

  task automatic test_reset_reg();
    int          serial;
    int          running;
    logic [31:0] early_errors;

    read_case("reset_reg");
    load_case();
    running = (step_count < 2) ? step_count : 2;
    early_errors = step_errors(0, running);

    // timesteps in flight with h stalled
    h_mode = H_READY_LOW;
    push_steps(0, running, 1'b1, serial);
    write_configs(0, running, serial);
    while (x_queue.size() != 0 || x_tvalid || h_tvalid !== 1'b1) @(drive_done);
    wait_cycles(20);

    // register reset, with a write offered as the port opens
    reg_reset_hold = REG_RESET_HOLD;
    while (rst_reg_n !== 1'b0) @(drive_done);
    cur_layer      = LAYER_RESET;
    cur_scale      = SCALE_RESET;
    cur_irq_enable = 32'h0;
    reg_write(REG_IRQ_ENABLE, 32'h7);

    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_LAYER, LAYER_RESET);
    reg_check(REG_SCALE, SCALE_RESET);
    reg_check(REG_STATUS, 32'h1, 32'h7);
    if (early_errors == 0) begin
      reg_check(REG_ERROR, 32'h0);
      reg_check(REG_IRQ_STATUS, 32'h0);
      irq_check(1'b0, "after the register reset");
    end
    reg_check(REG_IRQ_ENABLE, 32'h7);
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_TIMESTEP_COUNT, 32'h0);

    // stalled vectors complete with their own beat count
    h_mode = H_READY_HIGH;
    wait_traffic_done();
    irq_check(1'b1, "after h vectors completed");
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h1);

    if (step_count > running) run_steps(running, step_count - running);
    finish_case(step_errors(running, step_count - running), early_errors == 0);

    // pulses of each length on a held read and a held write response
    for (int index = 0; index < 4; index++) begin
      reg_reset_on_held_response(1'b0, REG_PULSES[index], 1'b0);
      reg_reset_on_held_response(1'b0, REG_PULSES[index], 1'b1);
      reg_reset_on_held_response(1'b1, REG_PULSES[index], 1'b0);
      reg_reset_on_held_response(1'b1, REG_PULSES[index], 1'b1);
    end
    $display("reset_reg: responses held across register resets of 1 to %0d clk_reg periods", REG_PULSES[3]);
    reg_check(REG_ID, ID_VALUE);
  endtask

  task automatic test_forward();
    read_case("forward");
    load_case();
    run_steps(0, step_count);
    $display("forward: last x(t) beat to first x(t+1) beat, %0d cycles", x_step_gap);
    finish_case(case_error);
  endtask

  task automatic test_backpressure();
    int serial;
    int held;

    read_case("small");
    load_case();
    h_mode = H_READY_LOW;
    push_steps(0, step_count, 1'b1, serial);
    start_configs(0, step_count, serial);

    // hold h from its first beat until x has stopped for a while
    while (h_tvalid !== 1'b1) @(drive_done);
    held = 0;
    while (held < 5000 && !(x_idle_cycles >= 200)) begin
      @(drive_done);
      held++;
    end
    $display("backpressure: h held %0d cycles, %0d timesteps live, %0d x beats left",
             held, steps_live, x_queue.size());
    if (steps_live < 2) fail("backpressure did not hold two timesteps behind the stalled h vector");

    h_mode = H_READY_HIGH;
    wait_traffic_done();
    wait_configs();
    finish_case(case_error);
  endtask

  task automatic test_config();
    logic [31:0] data;
    logic [1:0]  response;
    int          serial;
    wt_item_t    wt_item;
    x_item_t     x_item;

    read_case("config");

    // map and reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(12'h003, ID_VALUE);
    reg_check(REG_LAYER, LAYER_RESET);
    reg_check(REG_SCALE, SCALE_RESET);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_ERROR, 32'h0);
    reg_check(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_TIMESTEP_COUNT, 32'h0);

    // unmapped addresses
    reg_read(12'h028, data, RESP_SLVERR);
    if (data !== 32'h0) fail($sformatf("unmapped read returned %h", data));
    reg_read(12'hFFC, data, RESP_SLVERR);
    if (data !== 32'h0) fail($sformatf("unmapped read returned %h", data));
    reg_write(12'h040, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(12'h804, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);

    // byte strobes
    reg_write(REG_LAYER, 32'hFFFF_2A15, 4'b0001);
    reg_check(REG_LAYER, 32'h0000_3F15);
    reg_write(REG_LAYER, 32'h0000_0700, 4'b0010);
    reg_check(REG_LAYER, 32'h0000_0715);
    reg_write(REG_LAYER, 32'h0000_0000, 4'b0000);
    reg_check(REG_LAYER, 32'h0000_0715);
    reg_write(REG_SCALE, 32'hFFFF_0000, 4'b1100);
    reg_check(REG_SCALE, SCALE_RESET);
    reg_write(REG_SCALE, 32'h0000_1E03, 4'b0011);
    reg_check(REG_SCALE, 32'h0000_1E03);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // read-only registers ignore writes
    reg_access(1'b1, REG_ID, 32'h0, 4'hF, data, response);
    reg_access(1'b1, REG_STATUS, 32'h7, 4'hF, data, response);
    reg_access(1'b1, REG_BIST_RESULT, 32'h1FF, 4'hF, data, response);
    reg_access(1'b1, REG_TIMESTEP_COUNT, 32'h5, 4'hF, data, response);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_TIMESTEP_COUNT, 32'h0);
    reg_check(REG_LAYER, 32'h0000_0715);

    load_case();
    reg_check(REG_ERROR, 32'h0);

    // first timestep held at h: BUSY
    h_mode = H_READY_LOW;
    push_steps(0, 1, 1'b1, serial);
    write_configs(0, 1, serial);
    while (h_tvalid !== 1'b1) @(drive_done);
    reg_check(REG_STATUS, 32'h1);
    reg_check(REG_TIMESTEP_COUNT, 32'h0);
    h_mode = H_READY_HIGH;
    wait_traffic_done();

    // timestep interrupt
    wait_cycles(4);
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h3);
    reg_check(REG_TIMESTEP_COUNT, 32'h1);
    irq_check(1'b0, "with interrupts disabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_check(1'b1, "with IRQ_STATUS.TIMESTEP enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    irq_check(1'b0, "after IRQ_STATUS.TIMESTEP cleared");
    reg_check(REG_IRQ_STATUS, 32'h0, 32'h3);

    // the rest with a new configuration each
    if (step_count > 1) run_steps(1, step_count - 1);
    reg_check(REG_TIMESTEP_COUNT, step_count);
    irq_check(1'b1, "after the last timestep");
    finish_case(case_error);

    // writing 0 to START starts nothing
    reg_write(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h7);
    reg_check(REG_BIST_RESULT, 32'h0);

    // reserved target: discarded, ERROR.LOAD, BUSY while its data is held
    reg_write(REG_IRQ_ENABLE, 32'h4);
    wt_item.last = 1'b0;
    wt_item.data = 128'h7;
    wt_queue.push_back(wt_item);
    while (wt_beats_accepted == 0 || wt_queue.size() != 0) @(drive_done);
    wt_hold = 1'b1;
    wt_item.data = {4{32'hDEAD_BEEF}};
    wt_queue.push_back(wt_item);
    wt_item.last = 1'b1;
    wt_item.data = {4{32'h0BAD_F00D}};
    wt_queue.push_back(wt_item);
    reg_check(REG_STATUS, 32'h1, 32'h7);
    wt_hold = 1'b0;
    wait_load_done();
    wait_cycles(4);
    reg_check(REG_ERROR, 32'h4);
    reg_check(REG_IRQ_STATUS, 32'h4);
    irq_check(1'b1, "after ERROR.LOAD");
    reg_write(REG_ERROR, 32'h3);
    reg_check(REG_ERROR, 32'h4);
    reg_write(REG_ERROR, 32'h4);
    reg_check(REG_ERROR, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4);
    irq_check(1'b0, "after IRQ_STATUS.ERROR cleared");

    // state reloaded through wrapping packets, then a header-only packet
    // that must write nothing
    push_wrapped_state_packets();
    wt_item.last = 1'b1;
    wt_item.data = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0004;
    wt_queue.push_back(wt_item);
    wait_load_done();

    // wrong x_tlast on the first and last beats: the engine counts beats
    push_steps(0, 1, 1'b1, serial);
    x_item = x_queue[0];
    x_item.last = 1'b1;
    x_queue[0] = x_item;
    x_item = x_queue[x_queue.size() - 1];
    x_item.last = 1'b0;
    x_queue[x_queue.size() - 1] = x_item;
    write_configs(0, 1, serial);
    wait_traffic_done();
    finish_case(32'h2 | steps_mem[0][31:0]);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    test_mode_access();
  endtask

  task automatic test_bist();
    int          serial;
    logic [31:0] data;
    longint      start_cycle;

    read_case("bist");

    // refused in core reset
    core_reset_hold = 80;
    while (rst_core_n !== 1'b0) @(drive_done);
    wait_cycles(2);
    reg_write(REG_BIST_CONTROL, 32'h1, 4'hF, RESP_SLVERR);
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_STATUS, 32'h2, 32'h6);
    while (rst_core_n !== 1'b1) @(drive_done);

    // CORE_RESET stays high while the release passes the pipeline
    reg_check(REG_STATUS, 32'h2, 32'h2);
    wait_cycles(40);

    // aborted by a core reset
    reg_write(REG_BIST_CONTROL, 32'h1);
    reg_check(REG_STATUS, 32'h4, 32'h4);
    wait_cycles(100);
    core_reset_hold = 4;
    while (rst_core_n !== 1'b0) @(drive_done);
    wait_cycles(60);
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0, 32'h100);
    reg_check(REG_STATUS, 32'h0, 32'h7);

    // aborted by a register reset: the streams open long before BIST could end
    reg_write(REG_BIST_CONTROL, 32'h1);
    bist_opened = 1'b0;
    bist_window = 1'b1;
    wait_cycles(100);
    reg_reset_hold = REG_RESET_HOLD;
    while (rst_reg_n !== 1'b0) @(drive_done);
    start_cycle = cycle;
    cur_layer      = LAYER_RESET;
    cur_scale      = SCALE_RESET;
    cur_irq_enable = 32'h0;
    while (!bist_opened && cycle < start_cycle + 200) @(drive_done);
    if (!bist_opened) fail("streams still closed 200 cycles after a register reset aborted BIST");
    bist_window = 1'b0;
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h7);

    // request withdrawn by a register reset before the core has answered
    for (int delay = 0; delay < 3; delay++) withdraw_bist_request(delay);

    // refused in traffic, which goes on
    load_case();
    push_steps(0, step_count, 1'b1, serial);
    start_configs(0, step_count, serial);
    while (last_started_serial < serial) @(drive_done);
    reg_write(REG_BIST_CONTROL, 32'h1, 4'hF, RESP_SLVERR);
    reg_check(REG_BIST_CONTROL, 32'h0);
    wait_traffic_done();
    wait_configs();
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h7);

    // granted when idle, streams closed until DONE
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    bist_opened = 1'b0;
    reg_write(REG_BIST_CONTROL, 32'h1);
    bist_window = 1'b1;
    start_cycle = cycle;
    reg_check(REG_BIST_CONTROL, 32'h1);
    reg_check(REG_STATUS, 32'h4, 32'h6);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h0, 32'h2);
    irq_check(1'b0, "while BIST runs");
    while (!bist_opened) @(drive_done);
    $display("bist: streams closed for %0d cycles after START was granted", bist_open_cycle - start_cycle);
    if (bist_open_cycle - start_cycle < 2560)
      fail($sformatf("BIST ended after %0d cycles, shorter than March C- over 256 words",
                     bist_open_cycle - start_cycle));
    reg_check(REG_BIST_RESULT, 32'h100);
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h2, 32'h2);
    irq_check(1'b1, "after BIST");
    reg_write(REG_IRQ_STATUS, 32'h2);
    irq_check(1'b0, "after IRQ_STATUS.BIST cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // cells that cannot fall or rise
    // The cell that cannot fall sits in word 0, the first word of every
    // ascending element, where a march that starts late would miss it.
    inject_fault(9, 1'b1, 'h00, 77, 1'b0);
    run_bist(8'hFF, "cell of position 9 that cannot fall", 1'b0);
    inject_fault(14, 1'b1, 'hFF, 40, 1'b1);
    run_bist(8'hFF, "cell of position 14 that cannot rise", 1'b0);
    $display("bist: a cell that cannot fall and one that cannot rise set FAIL in all partitions");

    // a read fault at each macro position fails every partition; the load
    // waits behind the last BIST
    for (int position = 0; position < 16; position++) begin
      place_fault(position);
      run_bist(8'hFF, $sformatf("fault at position %0d", position), position == 15);
    end
    place_fault(-1);
    $display("bist: a read fault at each of the 16 macro positions set FAIL in all partitions");

    // reloaded, the case runs again
    wait_load_done();
    run_steps(0, step_count);
    finish_case(case_error);
  endtask

  task automatic test_zero();
    read_case("zero");
    load_case();
    run_steps(0, step_count);
    finish_case(case_error);

    // ERROR.ROW after each timestep, cleared before the next
    read_case("overflow");
    if (case_error[0] !== 1'b1) fail("case overflow does not expect ERROR.ROW");
    load_case();
    for (int step = 0; step < step_count; step++) begin
      run_steps(step, 1);
      wait_cycles(4);
      reg_check(REG_ERROR, steps_mem[step][31:0]);
      reg_write(REG_ERROR, 32'h7);
    end
    finish_case(32'h0);

    read_case("saturate");
    load_case();
    run_steps(0, step_count);
    finish_case(case_error);

    // cell state at full resolution
    read_case("resolution");
    load_case();
    run_steps(0, step_count);
    finish_case(case_error);
  endtask

  task automatic test_load_rules();
    int     serial;
    int     packet_first;
    int     packet_count;
    int     start;
    int     base;
    longint x_edge;
    longint wt_edge;

    read_case("small");
    load_case();

    // last weight, pointer, codebook or end pointer packet of the load
    packet_first = -1;
    packet_count = 0;
    start        = 0;
    for (int beat = 0; beat < load_count; beat++) begin
      if (load_mem[beat][128]) begin
        if (header_target(start) <= 4'd3) begin
          packet_first = start;
          packet_count = beat - start + 1;
        end
        start = beat + 1;
      end
    end
    if (packet_first < 0) fail("case small has no weight packet");

    // x(0) and a repeated weight packet offered together, h stalled
    h_mode  = H_READY_LOW;
    x_hold  = 1'b1;
    wt_hold = 1'b1;
    push_steps(0, 1, 1'b1, serial);
    write_configs(0, 1, serial);
    push_load(packet_first, packet_count);
    wt_first_edge = -1;
    x_first_edge  = -1;
    @(drive_done);
    x_hold  = 1'b0;
    wt_hold = 1'b0;
    while (x_queue.size() != 0 || x_tvalid || h_tvalid !== 1'b1) @(drive_done);
    x_edge  = x_first_edge;
    wt_edge = wt_first_edge;
    if (wt_edge >= 0 && wt_edge < x_edge)
      $display("load_rules: weight packet went first (cycle %0d, x at %0d)", wt_edge, x_edge);
    else
      $display("load_rules: x went first (cycle %0d), weight packet waits", x_edge);

    // h(0) and c(0) offered behind the unsent h vector
    wait_cycles(50);
    push_state_packets();
    wait_cycles(100);
    if (h_beats_seen != 0) fail("h beat accepted while h_tready was low");

    // x(0) again right after the last load beat, then the whole case
    x_after_load = 1'b1;
    push_steps(0, step_count, 1'b1, serial);
    start_configs(0, step_count, serial);
    h_mode = H_READY_HIGH;
    wait_load_done();
    base = int'(x_beats_accepted);
    while (x_beats_accepted == base) @(drive_done);
    $display("load_rules: last load beat at cycle %0d, next x beat at cycle %0d", wt_last_edge, x_last_edge);
    wait_traffic_done();
    wait_configs();
    x_after_load = 1'b0;
    finish_case(case_error | step_errors(0, 1));
  endtask

  task automatic test_stalls();
    x_stall_percent   = 30;
    wt_stall_percent  = 25;
    csr_stall_percent = 30;
    h_mode            = H_READY_RANDOM;
    h_ready_percent   = 60;
    read_case("stalls");
    load_case();
    run_steps(0, step_count);
    finish_case(case_error);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    error_count              = 0;
    watchdog_cycles          = 200000;
    core_reset_hold          = 24;
    reg_reset_hold           = 12;
    core_rise_cycle          = 0;
    core_since_fall          = 0;
    core_since_rise          = 1000000;
    reg_since_fall           = 0;
    reg_since_rise           = 1000000;
    core_port_opened         = 1'b1;
    reg_port_opened          = 1'b1;
    h_clear_watch            = 1'b0;
    x_fire                   = 1'b0;
    wt_fire                  = 1'b0;
    h_fire                   = 1'b0;
    x_hold                   = 1'b0;
    wt_hold                  = 1'b0;
    x_after_load             = 1'b0;
    x_stall_percent          = 0;
    wt_stall_percent         = 0;
    h_mode                   = H_READY_HIGH;
    h_ready_percent          = 100;
    h_pause                  = 0;
    cfg_ready_serial         = 0;
    serial_counter           = 0;
    config_writers           = 0;
    last_started_serial      = 0;
    steps_live               = 0;
    wt_in_packet             = 1'b0;
    x_idle_cycles            = 0;
    h_waiting                = 1'b0;
    h_waiting_beat           = '0;
    x_beats_accepted         = 0;
    wt_beats_accepted        = 0;
    h_beats_checked          = 0;
    h_beats_seen             = 0;
    vectors_since_core_reset = 0;
    x_first_edge             = -1;
    x_last_edge              = -1;
    x_step_gap               = 0;
    h_last_edge              = -1;
    wt_first_edge            = -1;
    wt_last_edge             = -1;
    bist_window              = 1'b0;
    bist_opened              = 1'b0;
    bist_open_cycle          = 0;
    aw_fire                  = 1'b0;
    w_fire                   = 1'b0;
    b_fire                   = 1'b0;
    ar_fire                  = 1'b0;
    r_fire                   = 1'b0;
    csr_busy                 = 1'b0;
    csr_current              = '0;
    aw_done                  = 1'b0;
    w_done                   = 1'b0;
    ar_done                  = 1'b0;
    aw_delay                 = 0;
    w_delay                  = 0;
    ar_delay                 = 0;
    csr_stall_percent        = 0;
    csr_response_hold        = 1'b0;
    b_sampled                = '0;
    r_sampled_data           = '0;
    r_sampled_resp           = '0;
    b_waiting                = 1'b0;
    r_waiting                = 1'b0;
    b_waiting_resp           = '0;
    r_waiting_beat           = '0;
    tag_counter              = '0;
    cur_layer                = LAYER_RESET;
    cur_scale                = SCALE_RESET;
    cur_irq_enable           = '0;
    for (int tag = 0; tag < 256; tag++) begin
      csr_done[tag]      = 1'b0;
      csr_done_data[tag] = '0;
      csr_done_resp[tag] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (rng_state == 0) rng_state = 32'h1;
    $display("juneau_lstm_tb: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    // watchdog at about one and a half times the run's length
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "peak":     watchdog_cycles = 45000;
      "bist":     watchdog_cycles = 75000;
      default:    watchdog_cycles = 15000;
    endcase

    while (rst_core_n !== 1'b1 || rst_reg_n !== 1'b1) @(drive_done);
    wait_cycles(30);

    case (test_name)
      "workload":     test_workload();
      "peak":         test_peak();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "forward":      test_forward();
      "backpressure": test_backpressure();
      "config":       test_config();
      "bist":         test_bist();
      "zero":         test_zero();
      "load_rules":   test_load_rules();
      "stalls":       test_stalls();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (!functional_clocks_stopped) wait_cycles(10);
    $display("juneau_lstm_tb: %0d h beats checked, %0d x beats, %0d weight beats, %0d cycles",
             h_beats_checked, x_beats_accepted, wt_beats_accepted, cycle);
    if (h_beats_checked == 0) fail("no h beat was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
