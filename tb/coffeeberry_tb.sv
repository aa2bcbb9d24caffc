`timescale 1ns / 1ps

module coffeeberry_tb;

  localparam int DATA_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 8192;
  localparam int QUEUE = 256;
  localparam int STAMPS = 1024;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PERF_SWITCH = 12'h01C;
  localparam logic [11:0] ADDR_PERF_VIEWSET = 12'h020;
  localparam logic [31:0] CTRL_WRITABLE = 32'h0000_0009;  // enable, halt_on_error

  localparam int CORE = 1;
  localparam int FABRIC = 2;
  localparam int FLAG_ABANDON = 1;
  localparam int FLAG_FIRST_CYCLE = 2;
  localparam int FLAG_ASSERT_ONLY = 4;
  localparam int FLAG_FIRST_READ = 8;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 0.666;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [255:0] s_view_tdata = '0;
  logic         s_view_tvalid = 1'b0;
  logic         s_view_tlast = 1'b0;
  wire          s_view_tready;
  wire  [255:0] m_view_tdata;
  wire          m_view_tvalid;
  wire          m_view_tlast;
  logic         m_view_tready = 1'b0;
  logic [255:0] s_tile_tdata = '0;
  logic         s_tile_tvalid = 1'b0;
  logic         s_tile_tlast = 1'b0;
  wire          s_tile_tready;
  wire  [255:0] m_tile_tdata;
  wire          m_tile_tvalid;
  wire          m_tile_tlast;
  logic         m_tile_tready = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  coffeeberry dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_view_tdata  (s_view_tdata),
    .s_view_tvalid (s_view_tvalid),
    .s_view_tlast  (s_view_tlast),
    .s_view_tready (s_view_tready),
    .m_view_tdata  (m_view_tdata),
    .m_view_tvalid (m_view_tvalid),
    .m_view_tlast  (m_view_tlast),
    .m_view_tready (m_view_tready),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tready (s_tile_tready),
    .m_tile_tdata  (m_tile_tdata),
    .m_tile_tvalid (m_tile_tvalid),
    .m_tile_tlast  (m_tile_tlast),
    .m_tile_tready (m_tile_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The fabric clock starts at an odd phase so that its edges never meet those of clk.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.291;
    forever #1.0 hclk = ~hclk;
  end

  // VECTORS
  logic [263:0] data_mem [0:DATA_DEPTH-1];
  logic [127:0] script_mem [0:SCRIPT_DEPTH-1];
  string test_name = "workload";

  // BENCH STATE
  int cycle = 0;
  int hcycle = 0;
  int errors = 0;
  int error_limit = 10;
  string first_error = "";
  bit started = 1'b0;
  bit trace = 1'b0;
  bit finished = 1'b0;
  real watchdog_ns = 2.0e6;
  int settle_cycles = 48;
  bit ahb_random = 1'b0;
  int ahb_transfers = 0;
  int checks = 0;
  logic [31:0] saved_value = '0;

  int view_gap_percent = 0;
  int view_gap_max = 1;
  int tile_gap_percent = 0;
  int tile_gap_max = 1;
  int mview_mode = 0;
  int mview_low = 0;
  int mview_burst = 1;
  int mtile_mode = 0;
  int mtile_low = 0;
  int mtile_burst = 1;

  int core_low_clk = 0;     // clk edges that saw rst_n low
  int core_low_hclk = 0;
  int fabric_low_hclk = 0;  // hclk edges that saw hresetn low
  int fabric_low_clk = 0;
  int abort_request = 0;
  int quiet_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_clk <= rst_n ? 0 : core_low_clk + 1;
    fabric_low_clk <= hresetn ? 0 : fabric_low_clk + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    core_low_hclk <= rst_n ? 0 : core_low_hclk + 1;
    fabric_low_hclk <= hresetn ? 0 : fabric_low_hclk + 1;
  end

  // FAILURE AND END
  task automatic fail(input string reason);
    errors++;
    if (errors == 1) begin
      first_error = reason;
    end
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, reason);
    if (errors >= error_limit) begin
      finish_fail();
    end
  endtask

  task automatic finish_fail();
    $display("SUMMARY test=%s cycles=%0d errors=%0d", test_name, cycle, errors);
    $display("BENCH FAIL: %s", first_error);
    $fatal(1, "testbench failed");
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog after %0.1f us", watchdog_ns / 1000.0));
        finish_fail();
      end
    end
  end

  // STREAM INPUT QUEUES (written by the script, read by the drivers)
  int sv_start [0:QUEUE-1];
  int sv_beats [0:QUEUE-1];
  int sv_tail = 0;
  int st_start [0:QUEUE-1];
  int st_beats [0:QUEUE-1];
  int st_tail = 0;

  // EXPECTED OUTPUT QUEUES
  int ev_start [0:QUEUE-1];
  int ev_beats [0:QUEUE-1];
  int ev_mask [0:QUEUE-1];
  int ev_other [0:QUEUE-1];       // data of the outcome after a tile operation, -1 when there is none
  int ev_other_tile [0:QUEUE-1];  // that s_tile frame
  int ev_other_view [0:QUEUE-1];  // and the s_view frame of the set
  int ev_tail = 0;
  int other_tile = 0;
  int other_view = 0;
  int et_start [0:QUEUE-1];
  int et_beats [0:QUEUE-1];
  int et_mask [0:QUEUE-1];
  int et_tail = 0;

  // s_view driver
  int sv_head = 0;
  bit sv_open = 1'b0;
  int sv_beat = 0;
  int sv_wait = 0;
  int sv_started = 0;
  int sv_finished = 0;
  int sv_abort_seen = 0;
  logic sv_next_valid = 1'b0;
  logic [255:0] sv_next_data = '0;
  logic sv_next_last = 1'b0;
  int sv_stamp [0:STAMPS-1];
  int sv_first_stamp [0:STAMPS-1];
  int sv_header_stamp [0:STAMPS-1];
  int sv_last_stamp [0:STAMPS-1];
  bit sv_record = 1'b0;
  int sv_recorded = 0;

  // s_tile driver
  int st_head = 0;
  bit st_open = 1'b0;
  int st_beat = 0;
  int st_wait = 0;
  int st_started = 0;
  int st_finished = 0;
  int st_abort_seen = 0;
  logic st_next_valid = 1'b0;
  logic [255:0] st_next_data = '0;
  logic st_next_last = 1'b0;
  int st_first_stamp [0:STAMPS-1];
  int st_last_stamp [0:STAMPS-1];
  int st_first_hstamp [0:STAMPS-1];  // hclk cycles, for status reads
  int st_last_hstamp [0:STAMPS-1];

  // m_view checker
  int ev_head = 0;
  int mv_beat = 0;
  int mv_frames = 0;
  int mv_abort_seen = 0;
  logic mv_next_ready = 1'b0;
  int mv_stall = 0;
  int mv_stalled_beat = -1;
  bit mv_hold = 1'b0;
  logic [255:0] mv_hold_data = '0;
  logic mv_hold_last = 1'b0;
  int mv_stamp [0:STAMPS-1];
  bit mv_other = 1'b0;
  bit mv_record = 1'b0;
  int mv_recorded = 0;

  // m_tile checker
  int et_head = 0;
  int mt_beat = 0;
  int mt_frames = 0;
  int mt_abort_seen = 0;
  logic mt_next_ready = 1'b0;
  int mt_stall = 0;
  int mt_stalled_beat = -1;
  bit mt_hold = 1'b0;
  logic [255:0] mt_hold_data = '0;
  logic mt_hold_last = 1'b0;

  function automatic logic [255:0] junk256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_gap(input int percent, input int longest);
    if (percent > 0 && ($urandom % 100) < percent) begin
      return 1 + ($urandom % longest);
    end
    return 0;
  endfunction

  function automatic string view_place(input int beat, input logic [255:0] difference);
    for (int k = 0; k < 8; k++) begin
      if (difference[32*k +: 32] !== 32'd0) begin
        return $sformatf("position %0d row %0d channel %0d", beat / 64, 4 * (beat % 4) + k / 2, 2 * ((beat % 64) / 4) + k % 2);
      end
    end
    return "tlast";
  endfunction

  function automatic string tile_place(input int beat, input logic [255:0] difference);
    for (int k = 0; k < 8; k++) begin
      if (difference[32*k +: 32] !== 32'd0) begin
        return $sformatf("column %0d (x %0d, y %0d) lane %0d", beat, beat % 16, beat / 16, k);
      end
    end
    return "tlast";
  endfunction

  // Inputs are decided at the falling edge and applied at the next rising edge, so the
  // handshake seen at the falling edge is the one that the rising edge will complete.
  always @(posedge clk) begin
    s_view_tvalid <= sv_next_valid;
    s_view_tdata <= sv_next_data;
    s_view_tlast <= sv_next_last;
    s_tile_tvalid <= st_next_valid;
    s_tile_tdata <= st_next_data;
    s_tile_tlast <= st_next_last;
    m_view_tready <= mv_next_ready;
    m_tile_tready <= mt_next_ready;
  end

  // S_VIEW DRIVER
  always @(negedge clk) begin
    logic [263:0] word;
    if (sv_abort_seen != abort_request) begin
      sv_abort_seen = abort_request;
      sv_open = 1'b0;
      sv_next_valid = 1'b0;
      sv_head = sv_tail;
    end else begin
      if (s_view_tvalid === 1'b1 && s_view_tready === 1'b1) begin
        if (trace && (sv_beat == 0 || sv_beat + 1 == sv_beats[sv_head % QUEUE])) begin
          $display("trace cycle %0d s_view frame %0d beat %0d taken", cycle + 1, sv_started + (sv_beat == 0 ? 1 : 0), sv_beat);
        end
        if (sv_beat == 0) begin
          sv_first_stamp[sv_started % STAMPS] = cycle + 1;
          sv_header_stamp[sv_started % STAMPS] = -1;
          sv_started++;
          if (sv_record && sv_recorded < STAMPS) begin
            sv_stamp[sv_recorded] = cycle + 1;
            sv_recorded++;
          end
        end
        if (sv_beat == 6) begin
          sv_header_stamp[(sv_started - 1) % STAMPS] = cycle + 1;
        end
        sv_beat++;
        sv_next_valid = 1'b0;
        if (sv_beat == sv_beats[sv_head % QUEUE]) begin
          sv_last_stamp[(sv_started - 1) % STAMPS] = cycle + 1;
          sv_open = 1'b0;
          sv_finished++;
          sv_head++;
        end else begin
          word = data_mem[sv_start[sv_head % QUEUE] + sv_beat];
          sv_wait = int'(word[263:257]) + random_gap(view_gap_percent, view_gap_max);
        end
      end
      if (!sv_next_valid) begin
        if (!sv_open && sv_head != sv_tail) begin
          sv_open = 1'b1;
          sv_beat = 0;
          word = data_mem[sv_start[sv_head % QUEUE]];
          sv_wait = int'(word[263:257]) + random_gap(view_gap_percent, view_gap_max);
        end
        if (sv_open) begin
          if (sv_wait > 0) begin
            sv_wait--;
          end else begin
            sv_next_valid = 1'b1;
          end
        end
      end
    end
    if (sv_next_valid) begin
      word = data_mem[sv_start[sv_head % QUEUE] + sv_beat];
      sv_next_data = word[255:0];
      sv_next_last = word[256];
    end else begin
      sv_next_data = junk256();
      sv_next_last = 1'($urandom);
    end
  end

  // S_TILE DRIVER
  always @(negedge clk) begin
    logic [263:0] word;
    int ordinal;
    if (st_abort_seen != abort_request) begin
      st_abort_seen = abort_request;
      st_open = 1'b0;
      st_next_valid = 1'b0;
      st_head = st_tail;
    end else begin
      if (s_tile_tvalid === 1'b1 && s_tile_tready === 1'b1) begin
        if (trace && (st_beat == 0 || st_beat + 1 == st_beats[st_head % QUEUE])) begin
          $display("trace cycle %0d s_tile frame %0d beat %0d taken", cycle + 1, st_started + (st_beat == 0 ? 1 : 0), st_beat);
        end
        ordinal = st_started % STAMPS;
        if (st_beat == 0) begin
          st_first_stamp[ordinal] = cycle + 1;
          st_first_hstamp[ordinal] = hcycle;
          st_started++;
        end
        st_beat++;
        st_next_valid = 1'b0;
        if (st_beat == st_beats[st_head % QUEUE]) begin
          st_last_stamp[(st_started - 1) % STAMPS] = cycle + 1;
          st_last_hstamp[(st_started - 1) % STAMPS] = hcycle;
          st_open = 1'b0;
          st_finished++;
          st_head++;
        end else begin
          word = data_mem[st_start[st_head % QUEUE] + st_beat];
          st_wait = int'(word[263:257]) + random_gap(tile_gap_percent, tile_gap_max);
        end
      end
      if (!st_next_valid) begin
        if (!st_open && st_head != st_tail) begin
          st_open = 1'b1;
          st_beat = 0;
          word = data_mem[st_start[st_head % QUEUE]];
          st_wait = int'(word[263:257]) + random_gap(tile_gap_percent, tile_gap_max);
        end
        if (st_open) begin
          if (st_wait > 0) begin
            st_wait--;
          end else begin
            st_next_valid = 1'b1;
          end
        end
      end
    end
    if (st_next_valid) begin
      word = data_mem[st_start[st_head % QUEUE] + st_beat];
      st_next_data = word[255:0];
      st_next_last = word[256];
    end else begin
      st_next_data = junk256();
      st_next_last = 1'($urandom);
    end
  end

  // RESET AND X MONITORS ON THE CORE SIDE
  always @(negedge clk) begin
    if (started) begin
      if ($isunknown({s_view_tready, s_tile_tready, m_view_tvalid, m_tile_tvalid})) begin
        fail($sformatf("unknown stream control: s_view_tready %b s_tile_tready %b m_view_tvalid %b m_tile_tvalid %b",
                       s_view_tready, s_tile_tready, m_view_tvalid, m_tile_tvalid));
      end
      if (core_low_clk >= 1 && {s_view_tready, s_tile_tready, m_view_tvalid, m_tile_tvalid} !== 4'b0000) begin
        fail("stream port active while rst_n is asserted");
      end
      if (quiet_cycles > 0) begin
        quiet_cycles--;
        if (m_view_tvalid !== 1'b0 || m_tile_tvalid !== 1'b0) begin
          fail("output stream active where no frame is due");
        end
      end
    end
  end

  // S_TILE ORDER
  // Interface note, Conflicts and order (two tile commands). The second command beat is taken when
  // the first operation ends. A load ends with its last column beat, which the stream order
  // already puts ahead of the next command. An unload ends once its last column has been read,
  // with at most UNLOAD_SLACK of its beats still to leave on m_tile.
  localparam int UNLOAD_SLACK = 6;
  bit tile_boundary = 1'b1;  // the next s_tile beat is a command beat
  int unload_beats = 0;      // m_tile beats still due from unloads whose command beat was taken
  int unload_cycle = 0;

  always @(negedge clk) begin
    if (core_low_clk >= 1) begin
      tile_boundary = 1'b1;
      unload_beats = 0;
    end else if (started) begin
      if (m_tile_tvalid === 1'b1 && m_tile_tready === 1'b1 && unload_beats > 0) begin
        unload_beats--;
      end
      if (s_tile_tvalid === 1'b1 && s_tile_tready === 1'b1) begin
        if (tile_boundary) begin
          checks++;
          if (unload_beats > UNLOAD_SLACK) begin
            fail($sformatf("s_tile took a command beat (operation %0d) at cycle %0d while the unload taken at cycle %0d had %0d beats left on m_tile",
                           s_tile_tdata[1:0], cycle + 1, unload_cycle, unload_beats));
          end
          if (s_tile_tdata[1:0] == 2'd1) begin
            unload_beats += 256;
            unload_cycle = cycle + 1;
          end
        end
        tile_boundary = s_tile_tlast;
      end
    end
  end

  // M_VIEW CHECKER
  always @(negedge clk) begin
    logic [263:0] expected;
    logic [263:0] mask;
    logic [255:0] difference;
    int index;
    if (mv_abort_seen != abort_request) begin
      mv_abort_seen = abort_request;
      ev_head = ev_tail;
      mv_beat = 0;
      mv_hold = 1'b0;
    end
    if (started && core_low_clk == 0) begin
      if (mv_hold) begin
        if (m_view_tvalid !== 1'b1) begin
          fail($sformatf("m_view_tvalid dropped before the handshake at beat %0d", mv_beat));
        end else if (m_view_tdata !== mv_hold_data || m_view_tlast !== mv_hold_last) begin
          fail($sformatf("m_view data changed while stalled at beat %0d", mv_beat));
        end
      end
      if (m_view_tvalid === 1'b1 && m_view_tready === 1'b1) begin
        if (ev_head == ev_tail) begin
          fail("m_view beat with no result frame due");
        end else begin
          index = ev_head % QUEUE;
          if (trace && (mv_beat == 0 || mv_beat == 255)) begin
            $display("trace cycle %0d m_view frame %0d beat %0d", cycle + 1, mv_frames, mv_beat);
          end
          if (mv_beat == 0 && mv_record && mv_recorded < STAMPS) begin
            mv_stamp[mv_recorded] = cycle + 1;
            mv_recorded++;
          end
          // Interface note, Conflicts and order (tile command for a pair that a view set uses). A set
          // starts only after the last beat of its frame, so a command beat taken before that beat
          // holds the set until the operation ends, and the set must see the operation's result.
          if (mv_beat == 0) begin
            mv_other = ev_other[index] >= 0 && st_started >= ev_other_tile[index] && sv_finished >= ev_other_view[index]
                       && st_first_stamp[(ev_other_tile[index] - 1) % STAMPS] < sv_last_stamp[(ev_other_view[index] - 1) % STAMPS];
            if (mv_other) begin
              $display("m_view frame %0d: s_tile frame %0d was taken at cycle %0d, before the end of s_view frame %0d at cycle %0d",
                       mv_frames, ev_other_tile[index], st_first_stamp[(ev_other_tile[index] - 1) % STAMPS], ev_other_view[index],
                       sv_last_stamp[(ev_other_view[index] - 1) % STAMPS]);
            end
          end
          expected = data_mem[(mv_other ? ev_other[index] : ev_start[index]) + mv_beat];
          mask = data_mem[ev_mask[index]];
          difference = (m_view_tdata ^ expected[255:0]) & mask[255:0];
          checks++;
          if (difference !== '0 || (mask[256] && m_view_tlast !== expected[256])) begin
            fail($sformatf("m_view frame %0d beat %0d at %s: expected %h tlast %b, got %h tlast %b", mv_frames, mv_beat,
                           view_place(mv_beat, difference), expected[255:0], expected[256], m_view_tdata, m_view_tlast));
          end
          mv_beat++;
          if (mv_beat == ev_beats[index]) begin
            mv_beat = 0;
            mv_frames++;
            ev_head++;
          end
        end
      end
      mv_hold = m_view_tvalid === 1'b1 && m_view_tready !== 1'b1;
      mv_hold_data = m_view_tdata;
      mv_hold_last = m_view_tlast;
    end else begin
      mv_hold = 1'b0;
    end

    case (mview_mode)
      1: begin
        if (mv_stall > 0) begin
          mv_stall--;
        end else if (($urandom % 100) < mview_low) begin
          mv_stall = $urandom % mview_burst;
        end
        mv_next_ready = mv_stall == 0;
      end
      2: mv_next_ready = 1'b0;
      3: begin
        // hold off on the first, middle and last beats of every frame
        if (mv_stall > 0) begin
          mv_stall--;
        end else if (m_view_tvalid === 1'b1 && mv_stalled_beat != mv_beat + 256 * mv_frames
                     && (mv_beat == 0 || mv_beat == 128 || mv_beat == 254 || mv_beat == 255)) begin
          mv_stalled_beat = mv_beat + 256 * mv_frames;
          mv_stall = mview_burst;
        end
        mv_next_ready = mv_stall == 0;
      end
      default: mv_next_ready = 1'b1;
    endcase
  end

  // M_TILE CHECKER
  always @(negedge clk) begin
    logic [263:0] expected;
    logic [263:0] mask;
    logic [255:0] difference;
    int index;
    if (mt_abort_seen != abort_request) begin
      mt_abort_seen = abort_request;
      et_head = et_tail;
      mt_beat = 0;
      mt_hold = 1'b0;
    end
    if (started && core_low_clk == 0) begin
      if (mt_hold) begin
        if (m_tile_tvalid !== 1'b1) begin
          fail($sformatf("m_tile_tvalid dropped before the handshake at beat %0d", mt_beat));
        end else if (m_tile_tdata !== mt_hold_data || m_tile_tlast !== mt_hold_last) begin
          fail($sformatf("m_tile data changed while stalled at beat %0d", mt_beat));
        end
      end
      if (m_tile_tvalid === 1'b1 && m_tile_tready === 1'b1) begin
        if (et_head == et_tail) begin
          fail("m_tile beat with no tile due");
        end else begin
          index = et_head % QUEUE;
          if (trace && (mt_beat == 0 || mt_beat == 255)) begin
            $display("trace cycle %0d m_tile frame %0d beat %0d", cycle + 1, mt_frames, mt_beat);
          end
          expected = data_mem[et_start[index] + mt_beat];
          mask = data_mem[et_mask[index]];
          difference = (m_tile_tdata ^ expected[255:0]) & mask[255:0];
          checks++;
          if (difference !== '0 || (mask[256] && m_tile_tlast !== expected[256])) begin
            fail($sformatf("m_tile frame %0d beat %0d at %s: expected %h tlast %b, got %h tlast %b", mt_frames, mt_beat,
                           tile_place(mt_beat, difference), expected[255:0], expected[256], m_tile_tdata, m_tile_tlast));
          end
          mt_beat++;
          if (mt_beat == et_beats[index]) begin
            mt_beat = 0;
            mt_frames++;
            et_head++;
          end
        end
      end
      mt_hold = m_tile_tvalid === 1'b1 && m_tile_tready !== 1'b1;
      mt_hold_data = m_tile_tdata;
      mt_hold_last = m_tile_tlast;
    end else begin
      mt_hold = 1'b0;
    end

    case (mtile_mode)
      1: begin
        if (mt_stall > 0) begin
          mt_stall--;
        end else if (($urandom % 100) < mtile_low) begin
          mt_stall = $urandom % mtile_burst;
        end
        mt_next_ready = mt_stall == 0;
      end
      2: mt_next_ready = 1'b0;
      3: begin
        if (mt_stall > 0) begin
          mt_stall--;
        end else if (m_tile_tvalid === 1'b1 && mt_stalled_beat != mt_beat + 256 * mt_frames
                     && (mt_beat == 0 || mt_beat == 128 || mt_beat == 254 || mt_beat == 255)) begin
          mt_stalled_beat = mt_beat + 256 * mt_frames;
          mt_stall = mtile_burst;
        end
        mt_next_ready = mt_stall == 0;
      end
      default: mt_next_ready = 1'b1;
    endcase
  end

  // AHB MONITOR
  bit read_data_phase = 1'b0;
  logic [31:0] last_read = '0;

  always @(posedge hclk) begin
    read_data_phase <= hresetn && ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
  end

  always @(negedge hclk) begin
    if (started || fabric_low_hclk >= 2) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (fabric_low_hclk >= 1 && ahb_hrdata !== 32'd0) begin
        fail($sformatf("ahb_hrdata %h during hresetn", ahb_hrdata));
      end
    end

    // read data holds between reads
    if (fabric_low_hclk >= 1) begin
      last_read = 32'd0;
    end else if (read_data_phase) begin
      last_read = ahb_hrdata;
    end else if (started && ahb_hrdata !== last_read) begin
      fail($sformatf("ahb_hrdata %h outside a read data phase, last read %h", ahb_hrdata, last_read));
    end
  end

  // AHB MASTER
  // Bus inputs change a little after the rising edge of hclk, never at it.
  task automatic hclk_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic ahb_attributes();
    if (ahb_random) begin
      ahb_hsize <= 3'($urandom);
      ahb_hburst <= 3'($urandom);
      ahb_hprot <= 4'($urandom);
      ahb_hmastlock <= 1'($urandom);
    end else begin
      ahb_hsize <= 3'd2;
      ahb_hburst <= 3'd0;
      ahb_hprot <= 4'b0011;
      ahb_hmastlock <= 1'b0;
    end
  endtask

  task automatic ahb_address(input logic write, input logic [11:0] address);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hready <= 1'b1;
    ahb_attributes();
    ahb_transfers++;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= ahb_random ? 1'($urandom) : 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= ahb_random ? 12'($urandom) : 12'h000;
    ahb_hwrite <= ahb_random ? 1'($urandom) : 1'b0;
    ahb_hready <= 1'b1;
  endtask

  // Both tasks start right after a rising edge of hclk and return right after one.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    ahb_address(1'b1, address);
    hclk_edge();
    ahb_idle();
    ahb_hwdata <= value;
    hclk_edge();
    if (ahb_random) begin
      ahb_hwdata <= $urandom;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_address(1'b0, address);
    hclk_edge();
    ahb_idle();
    if (ahb_random) begin
      ahb_hwdata <= $urandom;
    end
    @(negedge hclk);
    value = ahb_hrdata;
    hclk_edge();
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected,
                            input logic [31:0] mask);
    checks++;
    if (((value ^ expected) & mask) !== 32'd0) begin
      fail($sformatf("register %03h read %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // Pipelined sweep: the address phase of each word overlaps the data phase of the last.
  task automatic ahb_range(input bit write, input logic [11:0] first, input logic [11:0] last, input logic [31:0] value);
    logic [31:0] read_value;
    hclk_edge();
    ahb_address(write, first);
    for (int address = int'(first); address <= int'(last); address += 4) begin
      hclk_edge();
      if (address + 4 <= last) begin
        ahb_address(write, 12'(address + 4));
      end else begin
        ahb_idle();
      end
      ahb_hwdata <= value;
      if (!write) begin
        @(negedge hclk);
        read_value = ahb_hrdata;
        check_read(12'(address), read_value, 32'd0, 32'hFFFF_FFFF);
      end
    end
    hclk_edge();
  endtask

  task automatic ahb_special(input int kind, input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] read_value;
    hclk_edge();
    case (kind)
      1: begin
        ahb_address(1'b1, address);
        hclk_edge();
        ahb_address(1'b0, address);
        ahb_hwdata <= value;
        hclk_edge();
        ahb_idle();
        @(negedge hclk);
        read_value = ahb_hrdata;
        check_read(address, read_value, expected, 32'hFFFF_FFFF);
        hclk_edge();
      end
      default: begin
        ahb_address(1'b1, address);
        case (kind)
          2: ahb_hready <= 1'b0;
          3: ahb_htrans <= 2'b00;
          4: ahb_htrans <= 2'b01;
          default: ahb_hsel <= 1'b0;
        endcase
        hclk_edge();
        ahb_idle();
        ahb_hwdata <= value;
        hclk_edge();
      end
    endcase
  endtask

  // RESETS
  task automatic assert_reset(input int domain, input int flags);
    if ((domain & CORE) != 0) begin
      #0.1;
      rst_n = 1'b0;
    end
    if ((domain & FABRIC) != 0) begin
      hclk_edge();
      hresetn = 1'b0;
    end
    if ((flags & FLAG_ABANDON) != 0) begin
      abort_request++;
      @(negedge clk);
      @(negedge clk);
    end
  endtask

  // The releasing edge of hclk still samples the reset, so the loop stops one hclk edge short.
  task automatic hold_reset(input int domain, input int extra);
    @(negedge hclk);
    while (((domain & CORE) != 0 && (core_low_clk < 16 || core_low_hclk < 7))
           || ((domain & FABRIC) != 0 && (fabric_low_hclk < 7 || fabric_low_clk < 8))) begin
      @(negedge hclk);
    end
    repeat (extra) @(posedge clk);
  endtask

  // The release leaves the caller just after a rising edge of hclk, so an address phase
  // driven next is sampled by the first edge after the release. Flags bits 27:16 give the
  // register of a first-cycle read, CTRL when zero.
  task automatic release_reset(input int domain, input int flags, input logic [31:0] value);
    logic [31:0] read_value;
    logic [11:0] address;
    address = flags[27:16] == 12'd0 ? ADDR_CTRL : flags[27:16];
    hclk_edge();
    if ((domain & FABRIC) != 0) begin
      hresetn = 1'b1;
    end
    if ((domain & CORE) != 0) begin
      rst_n = 1'b1;
    end
    if ((flags & FLAG_FIRST_CYCLE) != 0) begin
      ahb_address(1'b1, ADDR_CTRL);
      hclk_edge();
      ahb_address(1'b0, ADDR_CTRL);
      ahb_hwdata <= value;
      hclk_edge();
      ahb_idle();
      @(negedge hclk);
      read_value = ahb_hrdata;
      check_read(ADDR_CTRL, read_value, value & CTRL_WRITABLE, 32'hFFFF_FFFF);
      hclk_edge();
    end else if ((flags & FLAG_FIRST_READ) != 0) begin
      ahb_address(1'b0, address);
      hclk_edge();
      ahb_idle();
      @(negedge hclk);
      read_value = ahb_hrdata;
      check_read(address, read_value, value, 32'hFFFF_FFFF);
      hclk_edge();
    end
  endtask

  task automatic sweep(input int domain, input int offset_ps, input logic [31:0] value, input int inject, input int inject_index);
    hclk_edge();
    fork
      ahb_write(ADDR_CTRL, value);
      begin
        #(offset_ps / 1000.0);
        if ((domain & CORE) != 0) begin
          rst_n = 1'b0;
        end
        if ((domain & FABRIC) != 0) begin
          hclk_edge();
          hresetn = 1'b0;
        end
      end
    join
    if (inject > 0) begin
      repeat (4) hclk_edge();
      for (int k = 0; k < inject; k++) begin
        st_start[st_tail % QUEUE] = inject_index;
        st_beats[st_tail % QUEUE] = 1;
        st_tail++;
      end
    end
    hold_reset(domain, 0);
    release_reset(domain, 0, 0);
  endtask

  // The write's address phase begins 8 hclk cycles after the start, so offset 0 puts the frame
  // well ahead of it and 40 ns puts the frame behind the latest take of the write.
  task automatic error_sweep(input int offset_ps, input int frame_index, input logic [31:0] value);
    hclk_edge();
    fork
      begin
        repeat (8) hclk_edge();
        ahb_write(ADDR_CTRL, value);
      end
      begin
        #(offset_ps / 1000.0);
        st_start[st_tail % QUEUE] = frame_index;
        st_beats[st_tail % QUEUE] = 1;
        st_tail++;
      end
    join
  endtask

  // MEASUREMENT
  int interval_backprojection = 0;
  int interval_forward = 0;

  task automatic evaluate_intervals(input int direction, input int skip, input bit compare);
    int count;
    int last;
    int previous;
    int value;
    logic [31:0] register;
    string text;
    count = direction == 0 ? sv_recorded : mv_recorded;
    if (count < skip + 3) begin
      fail($sformatf("only %0d view-set starts seen at the ports", count));
      return;
    end
    text = "";
    for (int k = skip + 1; k < count; k++) begin
      value = direction == 0 ? sv_stamp[k] - sv_stamp[k - 1] : mv_stamp[k] - mv_stamp[k - 1];
      text = {text, $sformatf(" %0d", value)};
    end
    last = direction == 0 ? sv_stamp[count - 1] - sv_stamp[count - 2] : mv_stamp[count - 1] - mv_stamp[count - 2];
    previous = direction == 0 ? sv_stamp[count - 2] - sv_stamp[count - 3] : mv_stamp[count - 2] - mv_stamp[count - 3];
    if (direction == 0) begin
      $display("backprojection view-set intervals at the ports:%s", text);
    end else begin
      $display("forward view-set intervals at the ports:%s", text);
    end
    if (last != previous) begin
      $display("note: the last two intervals differ (%0d, %0d), the workload is not yet steady", previous, last);
    end
    if (compare) begin
      hclk_edge();
      ahb_read(ADDR_PERF_VIEWSET, register);
      $display("PERF_VIEWSET %0d", register);
      checks++;
      if (register !== 32'(last)) begin
        fail($sformatf("PERF_VIEWSET %0d differs from the interval %0d measured at the ports", register, last));
      end
    end
    if (direction == 0) begin
      interval_backprojection = last;
    end else begin
      interval_forward = last;
    end
  endtask

  task automatic report_figures(input int latency);
    int viewset;
    logic [31:0] register;
    viewset = interval_backprojection > interval_forward ? interval_backprojection : interval_forward;
    $display("FIGURE viewset_cycles %0d", viewset);
    hclk_edge();
    ahb_read(ADDR_PERF_SWITCH, register);
    $display("FIGURE switch_cycles %0d", register);
    checks++;
    if (viewset > 1100) begin
      fail($sformatf("view-set interval %0d above 1100 cycles", viewset));
    end
    if ($isunknown(register) || register == 0 || register > 8) begin
      fail($sformatf("PERF_SWITCH %0d outside 1 to 8 cycles", register));
    end
    if (latency != 0 && register != latency) begin
      fail($sformatf("PERF_SWITCH %0d differs from the stated latency %0d", register, latency));
    end
  endtask

  // Figure of its own, kept apart from the goals of the one-pass workload.
  task automatic report_two_pass(input int expected);
    $display("FIGURE viewset_cycles_two_pass %0d", interval_forward);
    checks++;
    if (interval_forward != expected) begin
      fail($sformatf("two-pass view-set interval %0d, expected %0d", interval_forward, expected));
    end
  endtask

  task automatic check_interval_limit(input int skip, input int limit);
    int value;
    int largest;
    largest = 0;
    for (int k = skip + 1; k < mv_recorded; k++) begin
      value = mv_stamp[k] - mv_stamp[k - 1];
      largest = value > largest ? value : largest;
      checks++;
      if (value > limit) begin
        fail($sformatf("forward view sets %0d and %0d started %0d cycles apart", k - 1, k, value));
      end
    end
    $display("forward view-set interval at most %0d cycles over %0d sets", largest, mv_recorded);
  endtask

  // SCRIPT
  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit streams_idle();
    return sv_head == sv_tail && !sv_open && st_head == st_tail && !st_open && ev_head == ev_tail && et_head == et_tail;
  endfunction

  task automatic run_script();
    logic [127:0] command;
    logic [7:0] op;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic [31:0] mask;
    int limit;
    int frame;
    bit taken;
    int taken_hcycle;
    int read_hcycle;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      command = script_mem[pc];
      op = command[127:120];
      a = int'(command[119:96]);
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (op)
        8'h00: return;
        8'h01: begin
          sv_start[sv_tail % QUEUE] = int'(b);
          sv_beats[sv_tail % QUEUE] = a;
          sv_tail++;
        end
        8'h02: begin
          st_start[st_tail % QUEUE] = int'(b);
          st_beats[st_tail % QUEUE] = a;
          st_tail++;
        end
        8'h03: begin
          ev_start[ev_tail % QUEUE] = int'(b);
          ev_beats[ev_tail % QUEUE] = a;
          ev_mask[ev_tail % QUEUE] = int'(c);
          ev_other[ev_tail % QUEUE] = -1;
          ev_tail++;
        end
        8'h04: begin
          et_start[et_tail % QUEUE] = int'(b);
          et_beats[et_tail % QUEUE] = a;
          et_mask[et_tail % QUEUE] = int'(c);
          et_tail++;
        end
        8'h05: begin
          limit = cycle + a;
          while (!streams_idle() && cycle < limit) begin
            @(negedge clk);
          end
          if (!streams_idle()) begin
            fail($sformatf("drain timeout: s_view %0d/%0d frames, s_tile %0d/%0d, m_view %0d frames due, m_tile %0d due",
                           sv_finished, sv_tail, st_finished, st_tail, ev_tail - ev_head, et_tail - et_head));
            finish_fail();
          end
          wait_clk(int'(b));
        end
        8'h06: begin
          hclk_edge();
          repeat (a) hclk_edge();
          ahb_write(b[11:0], c);
        end
        8'h07: begin
          hclk_edge();
          repeat (a) hclk_edge();
          ahb_read(b[11:0], value);
          check_read(b[11:0], value, c, d);
        end
        8'h08: begin
          limit = hcycle + a;
          hclk_edge();
          ahb_read(b[11:0], value);
          while (((value ^ c) & d) !== 32'd0 && hcycle < limit) begin
            hclk_edge();
            ahb_read(b[11:0], value);
          end
          check_read(b[11:0], value, c, d);
        end
        8'h09: wait_clk(a);
        8'h0A: begin
          case (a)
            1: view_gap_percent = int'(b);
            2: view_gap_max = int'(b);
            3: tile_gap_percent = int'(b);
            4: tile_gap_max = int'(b);
            5: mview_mode = int'(b);
            6: mview_low = int'(b);
            7: mview_burst = int'(b);
            8: mtile_mode = int'(b);
            9: mtile_low = int'(b);
            10: mtile_burst = int'(b);
            11: ahb_random = b != 0;
            12: watchdog_ns = 1000.0 * b;
            13: settle_cycles = int'(b);
            14: other_tile = int'(b);
            15: other_view = int'(b);
            default: fail($sformatf("unknown setting %0d", a));
          endcase
        end
        8'h0B: begin
          assert_reset(a, int'(c));
          if ((c & FLAG_ASSERT_ONLY) == 0) begin
            hold_reset(a, int'(b));
            release_reset(a, int'(c), d);
          end
        end
        8'h0C: begin
          hold_reset(a, int'(b));
          release_reset(a, int'(c), d);
        end
        8'h0D: begin
          case (a)
            1: begin
              sv_recorded = 0;
              sv_record = 1'b1;
            end
            2: begin
              mv_recorded = 0;
              mv_record = 1'b1;
            end
            3: evaluate_intervals(int'(d), int'(b), c != 0);
            5: report_figures(int'(b));
            6: check_interval_limit(int'(b), int'(c));
            7: report_two_pass(int'(b));
            default: fail($sformatf("unknown measurement %0d", a));
          endcase
        end
        8'h0E: begin
          limit = cycle + 100000;
          while ((a == 0 ? sv_started : st_started) < int'(b) && cycle < limit) begin
            @(negedge clk);
          end
          if ((a == 0 ? sv_started : st_started) < int'(b)) begin
            fail($sformatf("input frame %0d of stream %0d never started", b, a));
            finish_fail();
          end
          // A header that stalls after its first beat was let in before the table was free.
          if (a == 0 && c != 0) begin
            limit = sv_first_stamp[(b - 1) % STAMPS] + int'(c);
            while (sv_header_stamp[(b - 1) % STAMPS] < 0 && cycle < limit) begin
              @(negedge clk);
            end
            checks++;
            if (sv_header_stamp[(b - 1) % STAMPS] < 0) begin
              fail($sformatf("s_view took the first header beat of frame %0d at cycle %0d while the shadow table was in use",
                             b, sv_first_stamp[(b - 1) % STAMPS]));
            end
          end
        end
        8'h0F: begin
          quiet_cycles = a;
          wait_clk(a + 1);
        end
        8'h10: sweep(a, int'(b), c, int'(d[15:8]), int'(d[31:16]));
        8'h11: ahb_special(a, b[11:0], c, d);
        8'h12: ahb_range(a == 1, b[11:0], c[11:0], d);
        8'h13: begin
          frame = int'(b);
          limit = cycle + 100000;
          while (st_finished < frame + int'(d) && cycle < limit) begin
            @(negedge clk);
          end
          value = 32'(st_last_stamp[(frame + int'(d) - 1) % STAMPS] - st_first_stamp[(frame - 1) % STAMPS]);
          if (d == 0) begin
            $display("s_tile frame %0d took %0d cycles from first to last beat", frame, value);
          end else begin
            $display("s_tile frames %0d to %0d took %0d cycles from first to last beat", frame, frame + int'(d), value);
          end
          checks++;
          if (st_finished < frame + int'(d) || value > c) begin
            fail($sformatf("s_tile frames %0d to %0d took %0d cycles, limit %0d", frame, frame + int'(d), value, c));
          end
        end
        8'h14: $display("phase %0d at cycle %0d", a, cycle);
        8'h15: begin
          mask = a == 0 ? 32'hFFFF_FFFF : 32'(a);
          hclk_edge();
          ahb_read(b[11:0], value);
          checks++;
          if (((value ^ c) & mask) !== 32'd0 && ((value ^ d) & mask) !== 32'd0) begin
            fail($sformatf("register %03h read %h, expected %h or %h under mask %h", b[11:0], value, c, d, mask));
          end
          saved_value = value;
          if (trace) begin
            $display("trace cycle %0d register %03h read %h", cycle, b[11:0], value);
          end
        end
        8'h16: begin
          hclk_edge();
          ahb_read(ADDR_ID, value);
          if (value[7:0] !== a[7:0]) begin
            fail($sformatf("ID.LANES %0d does not match the vectors, made for LANES %0d", value[7:0], a));
            finish_fail();
          end
        end
        8'h17: repeat (settle_cycles) hclk_edge();
        8'h18: begin
          limit = cycle + a;
          while ((b == 0 ? ev_tail - ev_head : et_tail - et_head) > int'(c) && cycle < limit) begin
            @(negedge clk);
          end
          if ((b == 0 ? ev_tail - ev_head : et_tail - et_head) > int'(c)) begin
            fail("expected output frames did not arrive");
          end
        end
        8'h19: begin
          hclk_edge();
          ahb_read(b[11:0], value);
          check_read(b[11:0], value, saved_value + c, 32'hFFFF_FFFF);
        end
        8'h1A: begin
          for (int k = 0; k < int'(d); k++) begin
            while (st_tail - st_head > QUEUE / 2) begin
              @(negedge clk);
            end
            st_start[st_tail % QUEUE] = int'(b);
            st_beats[st_tail % QUEUE] = int'(c);
            st_tail++;
          end
        end
        8'h1D: error_sweep(a, int'(b), c);
        8'h1E: begin
          mask = a == 0 ? 32'hFFFF_FFFF : 32'(a);
          hclk_edge();
          ahb_read(b[11:0], value);
          if (trace) begin
            $display("trace cycle %0d register %03h read %h, kept value %h", cycle, b[11:0], value, saved_value);
          end
          check_read(b[11:0], value, saved_value == 32'd0 ? c : d, mask);
        end
        8'h1F: begin
          ev_start[ev_tail % QUEUE] = int'(b);
          ev_beats[ev_tail % QUEUE] = a;
          ev_mask[ev_tail % QUEUE] = int'(c);
          ev_other[ev_tail % QUEUE] = int'(d);
          ev_other_tile[ev_tail % QUEUE] = other_tile;
          ev_other_view[ev_tail % QUEUE] = other_view;
          ev_tail++;
        end
        8'h20: begin
          // Interface note, Halt on frame error. An s_tile frame is counted in the clk cycle after the
          // beat that shows the error. The status copy may be one handshake period old, so a read
          // within settle_cycles of that beat may show either value.
          frame = int'(a[22:0]);
          mask = b[31:16] == 16'd0 ? 32'hFFFF_FFFF : 32'(b[31:16]);
          hclk_edge();
          read_hcycle = hcycle;
          ahb_read(b[11:0], value);
          taken = a[23] ? st_finished >= frame : st_started >= frame;
          taken_hcycle = a[23] ? st_last_hstamp[(frame - 1) % STAMPS] : st_first_hstamp[(frame - 1) % STAMPS];
          checks++;
          if (!taken && ((value ^ c) & mask) !== 32'd0) begin
            fail($sformatf("register %03h read %h before s_tile frame %0d showed its error, expected %h under mask %h",
                           b[11:0], value, frame, c, mask));
          end else if (taken && read_hcycle - taken_hcycle >= settle_cycles && ((value ^ d) & mask) !== 32'd0) begin
            fail($sformatf("register %03h read %h %0d hclk cycles after s_tile frame %0d showed its error at cycle %0d, expected %h under mask %h",
                           b[11:0], value, read_hcycle - taken_hcycle, frame,
                           a[23] ? st_last_stamp[(frame - 1) % STAMPS] : st_first_stamp[(frame - 1) % STAMPS], d, mask));
          end else if (taken && ((value ^ c) & mask) !== 32'd0 && ((value ^ d) & mask) !== 32'd0) begin
            fail($sformatf("register %03h read %h, expected %h or %h under mask %h", b[11:0], value, c, d, mask));
          end
        end
        8'h21: begin
          limit = cycle + 100000;
          while ((a == 0 ? sv_finished : st_finished) < int'(b) && cycle < limit) begin
            @(negedge clk);
          end
          if ((a == 0 ? sv_finished : st_finished) < int'(b)) begin
            fail($sformatf("input frame %0d of stream %0d never ended", b, a));
            finish_fail();
          end
        end
        default: begin
          fail($sformatf("unknown script operation %h at %0d", op, pc));
          finish_fail();
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("errors=%d", error_limit)) begin
    end
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script_mem);
    $readmemh({"tests/cases/", test_name, ".data.hex"}, data_mem);

    // both resets from time zero, at their minimum lengths
    rst_n = 1'b0;
    hresetn = 1'b0;
    hold_reset(CORE | FABRIC, 0);
    release_reset(CORE | FABRIC, 0, 0);
    repeat (4) @(posedge clk);
    started = 1'b1;

    run_script();

    wait_clk(16);
    if (!streams_idle()) begin
      fail($sformatf("frames left at the end: s_view %0d, s_tile %0d, m_view %0d, m_tile %0d", sv_tail - sv_head,
                     st_tail - st_head, ev_tail - ev_head, et_tail - et_head));
    end
    finished = 1'b1;
    $display("SUMMARY test=%s cycles=%0d s_view_frames=%0d s_tile_frames=%0d m_view_frames=%0d m_tile_frames=%0d ahb_transfers=%0d checks=%0d errors=%0d",
             test_name, cycle, sv_finished, st_finished, mv_frames, mt_frames, ahb_transfers, checks, errors);
    if (errors != 0) begin
      finish_fail();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
