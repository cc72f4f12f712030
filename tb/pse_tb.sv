`timescale 1ns/1ps

module pse_tb;

  localparam int TILE_BEATS  = 1024;
  localparam int MAX_POINTS  = 16384;
  localparam int MAX_EXPECT  = 4096;
  localparam int MAX_TILES   = 64;
  localparam int MAX_SETS    = 16;
  localparam int MAX_XFERS   = 128;
  localparam int MAX_QUEUE   = 1024;
  localparam int STALL_LIMIT = 300000;
  localparam int PRINT_LIMIT = 12;

  localparam real AHB_PERIOD = 2.5;
  localparam real AHB_START  = 0.37;
  localparam real AHB_DRIVE  = 0.2;
  localparam real RESET_NS   = 40.0;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_COMMIT  = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_ERROR   = 12'h010;
  localparam logic [11:0] REG_DROPPED = 12'h014;
  localparam logic [11:0] REG_TILES   = 12'h018;
  localparam logic [11:0] REG_THRESH0 = 12'h020;
  localparam logic [11:0] REG_THRESH1 = 12'h024;
  localparam logic [11:0] REG_THRESH2 = 12'h028;
  localparam logic [11:0] REG_THRESH3 = 12'h02C;
  localparam logic [11:0] REG_DIST    = 12'h030;
  localparam logic [11:0] REG_SEED    = 12'h034;
  localparam logic [11:0] REG_MERGE   = 12'h038;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ahb_clk;
  logic         ahb_rst_n;
  logic [127:0] pts_tdata;
  logic         pts_tvalid;
  logic         pts_tlast;
  wire          pts_tready;
  wire  [63:0]  dsc_tdata;
  wire          dsc_tvalid;
  wire          dsc_tlast;
  wire          dsc_tuser;
  logic         dsc_tready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // the data phase belongs to another slave on the bus
  logic other_owner;
  logic other_ready;

  assign ahb_hready = other_owner ? other_ready : ahb_hreadyout;

  pse dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .pts_tdata     (pts_tdata),
    .pts_tvalid    (pts_tvalid),
    .pts_tlast     (pts_tlast),
    .pts_tready    (pts_tready),
    .dsc_tdata     (dsc_tdata),
    .dsc_tvalid    (dsc_tvalid),
    .dsc_tlast     (dsc_tlast),
    .dsc_tuser     (dsc_tuser),
    .dsc_tready    (dsc_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  string cases_dir;
  int    seed;
  int    tile_limit;
  real   core_period;
  real   core_drive;
  real   core_phase;

  // verdict
  int errors;
  int mismatches;
  bit finished;

  task automatic fail(input string message);
    errors++;
    if (errors - mismatches <= 4 * PRINT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // beat mismatches come in runs, so only the first few are printed
  task automatic mismatch(input string message);
    mismatches++;
    errors++;
    if (mismatches <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (mismatches == PRINT_LIMIT)
      $display("further beat mismatches are counted and not printed");
  endtask

  // case files
  logic [128:0] points_mem  [0:MAX_POINTS-1];
  logic [65:0]  expect_mem  [0:MAX_EXPECT-1];
  logic [31:0]  tiles_mem   [0:MAX_TILES-1];
  logic [31:0]  configs_mem [0:8*MAX_SETS-1];
  logic [31:0]  counts_mem  [0:2];
  string case_name;
  int tile_count;
  int expect_count;
  int point_count;
  int set_count;
  int tile_first_point  [0:MAX_TILES-1];
  int tile_first_expect [0:MAX_TILES-1];
  int tile_expect_beats [0:MAX_TILES-1];
  int tile_latency      [0:MAX_TILES-1];

  function automatic int tile_kind(input int tile);
    return int'(tiles_mem[tile][23:16]);
  endfunction

  function automatic int tile_set(input int tile);
    return int'(tiles_mem[tile][31:24]);
  endfunction

  function automatic int tile_beats(input int tile);
    return int'(tiles_mem[tile][15:0]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    int point_total;
    int expect_total;
    int planes;
    int last;
    bit good;

    folder = {cases_dir, "/", name};
    case_name = name;
    for (int i = 0; i < 3; i++)
      counts_mem[i] = 0;
    $readmemh({folder, "/counts.hex"}, counts_mem);
    $readmemh({folder, "/configs.hex"}, configs_mem);
    $readmemh({folder, "/tiles.hex"}, tiles_mem);
    $readmemh({folder, "/points.hex"}, points_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);

    for (int t = 0; t < MAX_TILES; t++)
      tile_latency[t] = -1;
    tile_count = int'(counts_mem[0][31:16]);
    expect_count = int'(counts_mem[0][15:0]);
    point_count = int'(counts_mem[1]);
    set_count = int'(counts_mem[2]);
    good = tile_count > 0 && tile_count <= MAX_TILES && point_count > 0 && point_count <= MAX_POINTS
           && expect_count <= MAX_EXPECT && set_count > 0 && set_count <= MAX_SETS;

    // tile layout
    point_total = 0;
    expect_total = 0;
    for (int t = 0; good && t < tile_count; t++) begin
      tile_first_point[t] = point_total;
      tile_first_expect[t] = expect_total;
      tile_expect_beats[t] = 0;
      point_total += tile_beats(t);
      if (tile_set(t) >= set_count || tile_kind(t) > 2 || point_total > point_count) begin
        good = 0;
      end else begin
        last = point_total - 1;
        if (points_mem[last][128] !== 1'b1)
          good = 0;
        if (tile_kind(t) == 0 && expect_total >= expect_count) begin
          good = 0;
        end else if (tile_kind(t) == 0) begin
          planes = int'(expect_mem[expect_total][18:16]);
          tile_expect_beats[t] = 1 + 2 * planes + 128;
          if (tile_beats(t) != TILE_BEATS || expect_mem[expect_total][65] !== 1'b1 || planes > 5)
            good = 0;
          expect_total += tile_expect_beats[t];
          if (expect_total > expect_count || expect_mem[expect_total - 1][64] !== 1'b1)
            good = 0;
        end
      end
    end
    if (!good || point_total != point_count || expect_total != expect_count) begin
      fail($sformatf("case %s cannot be read or its files disagree", folder));
      finish_run();
    end else begin
      $display("case %s: %0d tiles, %0d point beats, %0d descriptor beats, %0d configuration sets",
               name, tile_count, point_count, expect_count, set_count);
    end
  endtask

  // registers
  function automatic logic [11:0] set_address(input int index);
    case (index)
      0:       return REG_CTRL;
      1:       return REG_THRESH0;
      2:       return REG_THRESH1;
      3:       return REG_THRESH2;
      4:       return REG_THRESH3;
      5:       return REG_DIST;
      6:       return REG_SEED;
      default: return REG_MERGE;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      REG_THRESH0: return 32'h4030_2010;
      REG_THRESH1: return 32'h8070_6050;
      REG_THRESH2: return 32'hC0B0_A090;
      REG_THRESH3: return 32'h00F0_E0D0;
      REG_DIST:    return 32'h0000_0020;
      REG_SEED:    return 32'h0000_0001;
      REG_MERGE:   return 32'h0040_7EB8;
      default:     return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      REG_CTRL:    return 32'h0000_0001;
      REG_COMMIT:  return 32'h0000_0001;
      REG_STATUS:  return 32'h0000_0001;
      REG_ERROR:   return 32'h0000_0001;
      REG_DROPPED: return 32'h0000_FFFF;
      REG_TILES:   return 32'h0000_FFFF;
      REG_THRESH3: return 32'h00FF_FFFF;
      REG_DIST:    return 32'h0000_FFFF;
      default:     return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && (address <= REG_TILES || (address >= REG_THRESH0 && address <= REG_MERGE));
  endfunction

  function automatic bit read_only(input logic [11:0] address);
    return address == REG_ID || address == REG_STATUS || address == REG_DROPPED || address == REG_TILES;
  endfunction

  function automatic bit shadow_register(input logic [11:0] address);
    return address == REG_CTRL || (address >= REG_THRESH0 && address <= REG_MERGE);
  endfunction

  // random streams: 0 test, 1 point gaps, 2 descriptor ready, 3 commit delays
  logic [31:0] random_state [0:3];

  function automatic logic [31:0] random_next(input int stream);
    logic [31:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  // clocks
  realtime core_edge_time;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_drive = 0.09 * core_period;
    core_phase = 0.27 * core_period;
    forever begin
      #(core_period - $floor(core_period * 500.0) / 1000.0);
      core_clk = 1;
      core_edge_time = $realtime;
      #($floor(core_period * 500.0) / 1000.0);
      core_clk = 0;
    end
  end

  // ahb_clk starts off the core edges, so the two never keep one phase
  initial begin
    ahb_clk = 0;
    #(AHB_START);
    forever begin
      ahb_clk = 1;
      #(AHB_PERIOD / 2.0);
      ahb_clk = 0;
      #(AHB_PERIOD / 2.0);
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
  endtask

  task automatic ahb_wait(input int cycles);
    repeat (cycles) @(posedge ahb_clk);
    #(AHB_DRIVE);
  endtask

  // core side state, kept by the falling-edge monitor
  int core_cycle;
  int core_low_edges;
  int core_high_edges;
  bit core_reset_acted;
  bit port_quiet;
  int last_progress;
  int deadline_cycles;
  int points_taken;
  int descriptors_taken;
  int tiles_checked;
  int pts_stall;
  int pts_stall_longest;

  // ingest framing as the interface defines it
  int frame_position;
  bit frame_dropping;
  int frame_tile;
  bit frame_mixed;
  int frame_sequence;
  int next_sequence;
  bit length_error_pending;
  int dropped_count;
  int first_beats;
  int pts_tile_tag;
  int pts_beat_tag;

  // after a commit that was cut by a reset, the next tile of these points may come out under either set
  int alternative_for;
  int alternative_tile;

  // expected tiles in output order
  int queue_tile     [0:MAX_QUEUE-1];
  int queue_sequence [0:MAX_QUEUE-1];
  bit queue_error    [0:MAX_QUEUE-1];
  int queue_alt      [0:MAX_QUEUE-1];
  int queue_framed   [0:MAX_QUEUE-1];
  int queue_head;
  int queue_tail;
  int queue_beat;
  int tile_errors;
  int tiles_out;
  int tlast_cycle    [0:MAX_QUEUE-1];
  int tlast_count;

  bit          dsc_hold;
  logic [65:0] dsc_held;

  // configuration in force in the core, and the shadow staged for a commit
  logic [31:0] core_config [0:7];
  bit          config_known;
  logic [31:0] staged      [0:7];
  int          commits;
  int          commit_cycles;

  // ERROR.TILE_LENGTH as the bench expects it
  bit error_expected;
  bit error_known;

  function automatic bit set_in_force(input int set);
    if (!config_known)
      return 0;
    for (int i = 0; i < 8; i++)
      if (core_config[i] !== configs_mem[8 * set + i])
        return 0;
    return 1;
  endfunction

  task automatic core_reset_state();
    queue_tail = queue_head;
    queue_beat = 0;
    frame_position = 0;
    frame_dropping = 0;
    frame_mixed = 0;
    next_sequence = 0;
    length_error_pending = 0;
    dropped_count = 0;
    tiles_out = 0;
    dsc_hold = 0;
    for (int i = 0; i < 8; i++)
      core_config[i] = reset_value(set_address(i));
    config_known = 1;
  endtask

  task automatic tile_discarded();
    length_error_pending = 1;
    dropped_count++;
    error_expected = 1;
    $display("tile of sequence %0d discarded at core cycle %0d", frame_sequence, core_cycle);
  endtask

  task automatic tile_framed();
    if (frame_tile < 0 || frame_mixed) begin
      fail("bench: a tile that no case predicts was framed as good");
    end else if (queue_tail - queue_head >= MAX_QUEUE) begin
      fail("bench: expected tile queue overflow");
    end else begin
      queue_tile[queue_tail % MAX_QUEUE] = frame_tile;
      queue_sequence[queue_tail % MAX_QUEUE] = frame_sequence;
      queue_error[queue_tail % MAX_QUEUE] = length_error_pending;
      queue_alt[queue_tail % MAX_QUEUE] = -1;
      queue_framed[queue_tail % MAX_QUEUE] = core_cycle;
      if (frame_tile == alternative_for) begin
        queue_alt[queue_tail % MAX_QUEUE] = alternative_tile;
        alternative_for = -1;
      end
      queue_tail++;
    end
    length_error_pending = 0;
  endtask

  task automatic point_beat();
    points_taken++;
    last_progress = core_cycle;
    if (frame_dropping) begin
      if (pts_tlast)
        frame_dropping = 0;
    end else begin
      if (frame_position == 0) begin
        frame_tile = pts_tile_tag;
        frame_mixed = 0;
        frame_sequence = next_sequence;
        next_sequence = (next_sequence + 1) % 65536;
        first_beats++;
        if (frame_tile >= 0 && frame_tile != alternative_for && !set_in_force(tile_set(frame_tile)))
          fail($sformatf("bench: case tile %0d started without its configuration set %0d in force",
                         frame_tile, tile_set(frame_tile)));
      end
      if (pts_tile_tag != frame_tile || pts_beat_tag != frame_position)
        frame_mixed = 1;
      if (frame_position == TILE_BEATS - 1) begin
        if (pts_tlast) begin
          tile_framed();
        end else begin
          frame_dropping = 1;
          tile_discarded();
        end
        frame_position = 0;
      end else if (pts_tlast) begin
        tile_discarded();
        frame_position = 0;
      end else begin
        frame_position++;
      end
    end
  endtask

  function automatic string beat_name(input int beat, input int beats);
    if (beat == 0)
      return "header";
    if (beat < beats - 128)
      return $sformatf("descriptor %0d word %0d", (beat - 1) / 2 + 1, (beat - 1) % 2);
    return $sformatf("label %0d", beat - (beats - 128));
  endfunction

  function automatic logic [65:0] expected_beat(input int tile, input int beat, input int slot);
    logic [65:0] expected;
    expected = expect_mem[tile_first_expect[tile] + beat];
    if (beat == 0) begin
      expected[15:0] = queue_sequence[slot][15:0];
      expected[24] = queue_error[slot];
    end
    return expected;
  endfunction

  // a tile with an alternative may match either case tile, and the beats so far decide which.
  task automatic descriptor_beat();
    int slot;
    int tile;
    int other;
    bit ended;
    logic [65:0] expected;
    logic [65:0] actual;

    descriptors_taken++;
    last_progress = core_cycle;
    actual = {dsc_tuser, dsc_tlast, dsc_tdata};
    if (queue_head == queue_tail) begin
      mismatch($sformatf("descriptor beat %017h with no tile pending", actual));
    end else begin
      slot = queue_head % MAX_QUEUE;
      tile = queue_tile[slot];
      other = queue_alt[slot];
      if (other >= 0) begin
        if (queue_beat >= tile_expect_beats[other] || actual !== expected_beat(other, queue_beat, slot))
          queue_alt[slot] = -1;
        else if (queue_beat >= tile_expect_beats[tile] || actual !== expected_beat(tile, queue_beat, slot)) begin
          queue_tile[slot] = other;
          queue_alt[slot] = -1;
          tile = other;
        end
      end
      expected = expected_beat(tile, queue_beat, slot);
      if (queue_beat == 0) begin
        tile_latency[tile] = core_cycle - queue_framed[slot];
        $display("header of case %s tile %0d, %0d cycles after its last point beat", case_name, tile, tile_latency[tile]);
      end
      if (actual !== expected) begin
        tile_errors++;
        mismatch($sformatf("case %s tile %0d (sequence %0d) beat %0d (%s): expected tuser %b tlast %b data %016h, got tuser %b tlast %b data %016h",
                           case_name, tile, queue_sequence[slot], queue_beat, beat_name(queue_beat, tile_expect_beats[tile]),
                           expected[65], expected[64], expected[63:0], actual[65], actual[64], actual[63:0]));
      end
      queue_beat++;
      ended = queue_beat == tile_expect_beats[tile];
      if (ended && queue_alt[slot] >= 0)
        $display("bench: tile %0d and tile %0d of case %s end alike", tile, queue_alt[slot], case_name);
      if (ended) begin
        tiles_out++;
        tiles_checked++;
        if (tlast_count < MAX_QUEUE)
          tlast_cycle[tlast_count] = core_cycle;
        $display("tile done: case %s tile %0d, sequence %0d, %0d beats, core cycle %0d%s",
                 case_name, tile, queue_sequence[slot], queue_beat, core_cycle,
                 tlast_count > 0 ? $sformatf(", %0d cycles after the previous", core_cycle - tlast_cycle[tlast_count - 1]) : "");
        tlast_count++;
        queue_head++;
        queue_beat = 0;
      end
    end
  endtask

  // every input changes a little after a rising edge, and the monitors sample on the falling edge.
  // a tb process woken by a rising edge can see the flops already updated, so nothing is sampled there.
  always @(negedge core_clk) begin
    if (!finished) begin
      core_cycle++;

      // reset windows
      if (core_rst_n === 1'b0) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        core_low_edges = 0;
        if (core_high_edges < 1000000)
          core_high_edges++;
      end
      if (core_low_edges == 4) begin
        core_reset_acted = 1;
        core_reset_state();
      end
      port_quiet = core_low_edges >= 4 || (core_reset_acted && core_high_edges >= 1 && core_high_edges <= 3);

      if (core_reset_acted) begin
        if ((^{pts_tready, dsc_tvalid}) === 1'bx)
          fail($sformatf("unknown control output: pts_tready %b dsc_tvalid %b", pts_tready, dsc_tvalid));
        if (port_quiet && pts_tready !== 1'b0)
          fail("pts_tready high while the core is in reset");
        if (port_quiet && dsc_tvalid !== 1'b0)
          fail("dsc_tvalid high while the core is in reset");
        if (core_high_edges == 4 && pts_tready !== 1'b1)
          fail("pts_tready not high in the fourth cycle after core_rst_n rises");
        if (dsc_tvalid === 1'b1 && (^{dsc_tuser, dsc_tlast, dsc_tdata}) === 1'bx)
          fail($sformatf("unknown descriptor beat: tuser %b tlast %b data %h", dsc_tuser, dsc_tlast, dsc_tdata));
      end

      // a beat once offered stays until taken
      if (dsc_hold) begin
        if (dsc_tvalid !== 1'b1)
          fail($sformatf("dsc_tvalid fell before beat %017h was taken", dsc_held));
        else if ({dsc_tuser, dsc_tlast, dsc_tdata} !== dsc_held)
          fail($sformatf("descriptor beat changed from %017h to %017h before it was taken", dsc_held, {dsc_tuser, dsc_tlast, dsc_tdata}));
      end
      dsc_hold = 0;
      if (core_reset_acted && dsc_tvalid === 1'b1) begin
        if (dsc_tready === 1'b1) begin
          descriptor_beat();
        end else begin
          dsc_hold = 1;
          dsc_held = {dsc_tuser, dsc_tlast, dsc_tdata};
        end
      end

      if (core_reset_acted && pts_tvalid === 1'b1) begin
        if (pts_tready === 1'b1) begin
          point_beat();
          pts_stall = 0;
        end else if (!port_quiet) begin
          pts_stall++;
          if (pts_stall > pts_stall_longest)
            pts_stall_longest = pts_stall;
        end
      end

      // watchdogs
      if (core_cycle > deadline_cycles) begin
        fail($sformatf("watchdog: the run passed its limit of %0d core cycles", deadline_cycles));
        finish_run();
      end
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no stream or register transfer for %0d core cycles", STALL_LIMIT));
        finish_run();
      end
    end
  end

  // AHB side
  int ahb_cycle;
  int ahb_low_edges;
  bit ahb_reset_acted;
  int ahb_transfers;

  always @(negedge ahb_clk) begin
    if (!finished) begin
      ahb_cycle++;
      if (ahb_rst_n === 1'b0)
        ahb_low_edges++;
      else
        ahb_low_edges = 0;
      if (ahb_low_edges >= 2)
        ahb_reset_acted = 1;
      if (ahb_reset_acted) begin
        if (ahb_hreadyout !== 1'b1)
          fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
        if (ahb_hresp !== 1'b0)
          fail($sformatf("ahb_hresp is %b", ahb_hresp));
      end
    end
  end

  // AHB-Lite master: a list of transfers, pipelined, for this slave or another one
  int          xfer_count;
  bit          xfer_select  [0:MAX_XFERS-1];
  bit          xfer_write   [0:MAX_XFERS-1];
  logic [1:0]  xfer_trans   [0:MAX_XFERS-1];
  logic [2:0]  xfer_size    [0:MAX_XFERS-1];
  logic [11:0] xfer_address [0:MAX_XFERS-1];
  logic [31:0] xfer_wdata   [0:MAX_XFERS-1];
  int          xfer_waits   [0:MAX_XFERS-1];
  logic [31:0] xfer_rdata   [0:MAX_XFERS-1];
  bit          ahb_lock;

  task automatic xfer_add(input bit select, input bit write, input logic [11:0] address, input logic [31:0] data,
                          input int waits, input logic [1:0] trans, input logic [2:0] size);
    xfer_select[xfer_count] = select;
    xfer_write[xfer_count] = write;
    xfer_address[xfer_count] = address;
    xfer_wdata[xfer_count] = data;
    xfer_waits[xfer_count] = waits;
    xfer_trans[xfer_count] = trans;
    xfer_size[xfer_count] = size;
    xfer_count++;
  endtask

  task automatic xfer_write_word(input logic [11:0] address, input logic [31:0] data);
    xfer_add(1, 1, address, data, 0, 2'b10, 3'b010);
  endtask

  task automatic xfer_read_word(input logic [11:0] address);
    xfer_add(1, 0, address, 32'h0, 0, 2'b10, 3'b010);
  endtask

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge ahb_clk);
    ahb_lock = 1;
    xfer_count = 0;
    ahb_wait(1);
  endtask

  task automatic ahb_release();
    ahb_lock = 0;
  endtask

  // one process runs every transfer list, from a rising edge plus AHB_DRIVE to one.
  bit ahb_request;
  bit ahb_done;

  initial begin
    int address_index;
    int data_index;
    int waits;
    int stalls;
    logic ready;
    logic [31:0] rdata;
    ahb_request = 0;
    ahb_done = 0;
    forever begin
      wait (ahb_request);
      ahb_request = 0;
      if (xfer_count > MAX_XFERS) begin
        fail("bench: too many AHB transfers in one list");
        finish_run();
      end
      // a read carries random write data, which the slave must not take
      for (int i = 0; i < xfer_count; i++) begin
        xfer_rdata[i] = 32'h0;
        if (!xfer_write[i])
          xfer_wdata[i] = random_next(0);
      end
      address_index = 0;
      data_index = -1;
      waits = 0;
      stalls = 0;
      while (address_index < xfer_count || data_index >= 0) begin
        if (address_index < xfer_count) begin
          ahb_hsel = xfer_select[address_index];
          ahb_haddr = xfer_address[address_index];
          ahb_htrans = xfer_trans[address_index];
          ahb_hwrite = xfer_write[address_index];
          ahb_hsize = xfer_size[address_index];
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 0;
        end
        if (data_index >= 0) begin
          ahb_hwdata = xfer_wdata[data_index];
          other_owner = !xfer_select[data_index];
          other_ready = waits == 0;
        end else begin
          other_owner = 0;
          other_ready = 1;
        end

        @(negedge ahb_clk);
        ready = ahb_hready;
        rdata = ahb_hrdata;
        ahb_wait(1);

        if (ready === 1'b1) begin
          if (data_index >= 0) begin
            xfer_rdata[data_index] = rdata;
            if (xfer_select[data_index] && !xfer_write[data_index] && xfer_trans[data_index][1] && (^rdata) === 1'bx)
              fail($sformatf("unknown read data %h from 0x%03h", rdata, xfer_address[data_index]));
            ahb_transfers++;
            last_progress = core_cycle;
          end
          if (address_index < xfer_count) begin
            data_index = address_index;
            waits = xfer_waits[address_index];
            address_index++;
          end else begin
            data_index = -1;
          end
        end else begin
          if (data_index >= 0 && !xfer_select[data_index] && waits > 0)
            waits--;
          else
            stalls++;
          if (stalls > 64) begin
            fail("the AHB bus stays not ready");
            finish_run();
          end
        end
      end
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 0;
      other_owner = 0;
      other_ready = 1;
      ahb_done = 1;
    end
  end

  task automatic ahb_run();
    ahb_done = 0;
    ahb_request = 1;
    wait (ahb_done);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_acquire();
    xfer_write_word(address, data);
    ahb_run();
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_acquire();
    xfer_read_word(address);
    ahb_run();
    data = xfer_rdata[0];
    ahb_release();
  endtask

  task automatic check_value(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected, input string when);
    logic [31:0] mask;
    mask = mapped(address) ? field_mask(address) : 32'hFFFF_FFFF;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h in bits %08h", when, address, value, expected, mask));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    ahb_read(address, value);
    check_value(address, value, expected, when);
  endtask

  task automatic check_id(input logic [31:0] value, input string when);
    if (value[31:8] !== 24'h5053_01 || value[7:0] < 6 || value[7:0] > 8)
      fail($sformatf("%s: ID reads %08h", when, value));
  endtask

  // every register at its reset value, the status ones as the core holds them
  task automatic check_reset_values(input string when);
    logic [31:0] value;
    ahb_acquire();
    for (int address = 0; address <= REG_MERGE; address += 4)
      if (mapped(address[11:0]))
        xfer_read_word(address[11:0]);
    ahb_run();
    ahb_release();
    for (int i = 0; i < xfer_count; i++) begin
      value = xfer_rdata[i];
      if (xfer_address[i] == REG_ID)
        check_id(value, when);
      else
        check_value(xfer_address[i], value, reset_value(xfer_address[i]), when);
    end
  endtask

  task automatic check_counters(input string when);
    ahb_wait(48);
    check_register(REG_TILES, tiles_out, when);
    check_register(REG_DROPPED, dropped_count, when);
    if (error_known)
      check_register(REG_ERROR, error_expected, when);
  endtask

  // commits
  task automatic stage_set(input int set);
    for (int i = 0; i < 8; i++)
      staged[i] = configs_mem[8 * set + i];
  endtask

  task automatic stage_reset();
    for (int i = 0; i < 8; i++)
      staged[i] = reset_value(set_address(i));
  endtask

  task automatic stage_other();
    staged[0] = 32'h0000_0001;
    staged[1] = 32'h3830_2820;
    staged[2] = 32'h5850_4840;
    staged[3] = 32'h7870_6860;
    staged[4] = 32'h0098_9088;
    staged[5] = 32'h0000_0003;
    staged[6] = 32'h8BAD_F00D;
    staged[7] = 32'h0100_7000;
  endtask

  task automatic write_staged(input bit commit);
    ahb_acquire();
    for (int i = 0; i < 8; i++)
      xfer_write_word(set_address(i), staged[i]);
    if (commit)
      xfer_write_word(REG_COMMIT, 32'h1);
    ahb_run();
    ahb_release();
  endtask

  task automatic wait_commit_idle(input string when);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_COMMIT, value);
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: COMMIT.BUSY still reads %b after 200 reads", when, value[0]));
        finish_run();
      end
    end while (value[0] !== 1'b0);
  endtask

  // writes the staged set, commits it and measures BUSY in AHB cycles
  task automatic commit_staged();
    int busy;
    ahb_acquire();
    for (int i = 0; i < 8; i++)
      xfer_write_word(set_address(i), staged[i]);
    xfer_write_word(REG_COMMIT, 32'h1);
    for (int i = 0; i < 48; i++)
      xfer_read_word(REG_COMMIT);
    ahb_run();
    ahb_release();
    busy = -1;
    for (int i = 10; i < xfer_count && busy < 0; i++)
      if (xfer_rdata[i][0] === 1'b0)
        busy = i - 9;
    if (xfer_rdata[10][0] !== 1'b1)
      fail("COMMIT.BUSY does not read 1 in the cycle after the commit");
    if (busy < 0)
      wait_commit_idle("commit");
    else
      commit_cycles = busy;
    for (int i = 0; i < 8; i++)
      core_config[i] = staged[i];
    config_known = 1;
    commits++;
  endtask

  // commit agent, for a commit while the previous tile streams
  bit agent_request;
  bit agent_busy;
  int agent_set;
  int agent_delay;

  initial begin
    agent_request = 0;
    agent_busy = 0;
    forever begin
      wait (agent_request);
      agent_request = 0;
      core_wait(agent_delay);
      stage_set(agent_set);
      commit_staged();
      agent_busy = 0;
    end
  end

  // point stream driver
  int gap_percent;

  // one process drives every beat. Called after an AHB access a requester is off the core edge,
  // and a beat driven then could be taken twice, so the driver first returns to the edge.
  int  send_tile;
  int  send_first;
  int  send_last;
  int  send_tag;
  int  send_cut;
  bit  send_request;
  bit  send_done;

  initial begin
    logic [128:0] beat;
    send_request = 0;
    send_done = 0;
    forever begin
      wait (send_request);
      send_request = 0;
      if ($realtime - core_edge_time < 0.5 * core_drive || $realtime - core_edge_time > 0.4 * core_period)
        core_wait(1);
      for (int k = send_first; k < send_last; k++) begin
        if (send_tile >= 0) begin
          beat = points_mem[tile_first_point[send_tile] + k];
        end else begin
          beat = points_mem[k % point_count];
          beat[128] = k == send_cut - 1;
        end
        if (gap_percent > 0 && random_range(1, 0, 99) < gap_percent) begin
          pts_tvalid = 0;
          core_wait(random_range(1, 1, 6));
        end
        pts_tdata = beat[127:0];
        pts_tlast = beat[128];
        pts_tile_tag = send_tag;
        pts_beat_tag = k;
        pts_tvalid = 1;
        do
          @(negedge core_clk);
        while (pts_tready !== 1'b1);
        core_wait(1);
        pts_tvalid = 0;
      end
      send_done = 1;
    end
  end

  task automatic send_beats(input int tile, input int first, input int last, input int tag, input int cut);
    send_tile = tile;
    send_first = first;
    send_last = last;
    send_tag = tag;
    send_cut = cut;
    send_done = 0;
    send_request = 1;
    wait (send_done);
  endtask

  task automatic send_range(input int tile, input int first, input int last);
    send_beats(tile, first, last, tile, 0);
  endtask

  task automatic send_rest(input int tile, input int first, input int last);
    send_beats(tile, first, last, -1, 0);
  endtask

  // a tile of the bench's own, which the ingest must discard
  task automatic send_bad_tile(input int beats);
    send_beats(-1, 0, beats, -1, beats);
  endtask

  task automatic schedule_commit(input int tile, input int max_delay);
    if (!set_in_force(tile_set(tile))) begin
      agent_set = tile_set(tile);
      agent_delay = max_delay > 0 ? random_range(3, 0, max_delay) : 0;
      agent_busy = 1;
      agent_request = 1;
    end
  endtask

  // each tile's set is committed after the first beat of the tile before it, and the tile waits for BUSY to clear.
  task automatic stream_tiles(input int first, input int count, input int max_delay);
    int tile;
    for (int k = 0; k < count; k++) begin
      tile = first + k;
      if (agent_busy) begin
        wait (!agent_busy);
        core_wait(1);
      end
      if (!set_in_force(tile_set(tile))) begin
        stage_set(tile_set(tile));
        commit_staged();
        core_wait(1);
      end
      send_range(tile, 0, 1);
      if (k + 1 < count)
        schedule_commit(tile + 1, max_delay);
      send_range(tile, 1, tile_beats(tile));
    end
  endtask

  task automatic stream_case(input int max_delay);
    int count;
    count = tile_limit > 0 && tile_limit < tile_count ? tile_limit : tile_count;
    stream_tiles(0, count, max_delay);
  endtask

  task automatic wait_output();
    @(negedge core_clk);
    wait (queue_head == queue_tail && frame_position == 0 && !frame_dropping);
    core_wait(1);
  endtask

  // descriptor stream ready: 0 held by the test, 1 always, 2 random
  int ready_mode;
  int ready_percent;

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_drive);
      if (ready_mode == 1)
        dsc_tready = 1;
      else if (ready_mode == 2)
        dsc_tready = random_range(2, 0, 99) < ready_percent;
    end
  end

  // resets
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_phase);
    core_rst_n = 0;
  endtask

  // releases at least 40 ns after the assertion, at a phase that the monitor samples cleanly
  task automatic core_reset_release(input realtime asserted);
    if ($realtime < asserted + RESET_NS)
      #(asserted + RESET_NS - $realtime);
    if ($realtime - core_edge_time > 0.4 * core_period) begin
      @(posedge core_clk);
      #(core_phase);
    end
    core_rst_n = 1;
  endtask

  task automatic core_reset_pulse();
    realtime asserted;
    core_reset_assert();
    asserted = $realtime;
    core_reset_release(asserted);
  endtask

  task automatic wait_port_ready();
    @(negedge core_clk);
    wait (core_high_edges >= 4);
    core_wait(1);
  endtask

  // holds AHB reset for exactly 16 cycles, from one rising edge to the 16th
  task automatic ahb_reset_pulse();
    ahb_wait(1);
    ahb_rst_n = 0;
    ahb_wait(16);
    ahb_rst_n = 1;
  endtask

  // the verdict comes from one process, whoever ends the run
  task automatic finish_run();
    finished = 1;
  endtask

  // a start from random state can hold finished high until the main process clears it at time 0
  initial begin
    #(1.0);
    wait (finished === 1'b1);
    $display("%0d point beats taken, %0d descriptor beats taken, %0d tiles checked, %0d commits, %0d AHB transfers",
             points_taken, descriptors_taken, tiles_checked, commits, ahb_transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  task automatic set_deadline(input int cycles);
    deadline_cycles = core_cycle + cycles;
  endtask

  function automatic int largest_tile_interval();
    int largest;
    largest = 0;
    for (int i = 1; i < tlast_count && i < MAX_QUEUE; i++)
      if (tlast_cycle[i] - tlast_cycle[i - 1] > largest)
        largest = tlast_cycle[i] - tlast_cycle[i - 1];
    return largest;
  endfunction

  int lanes;

  task automatic read_lanes();
    logic [31:0] value;
    ahb_read(REG_ID, value);
    check_id(value, "ID");
    lanes = int'(value[7:0]);
  endtask

  task automatic end_of_run();
    wait_output();
    check_counters("end of run");
    check_register(REG_STATUS, 32'h0, "end of run");
    if (tile_errors > 0)
      $display("%0d descriptor beats differ from the model", tile_errors);
  endtask

  // sustained workload: back to back, output always ready
  task automatic test_workload();
    int budget;
    int worst;
    load_case("workload");
    set_deadline(60000 * (tile_count + 2));
    ready_mode = 1;
    read_lanes();
    budget = 12000 + 192000 / (lanes > 0 ? lanes : 8);
    stream_case(0);
    end_of_run();
    worst = largest_tile_interval();
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE tile_cycles %0d", worst);
    $display("largest tile interval %0d core cycles against a limit of %0d at %0d lanes", worst, budget, lanes);
  endtask

  // random gaps on both streams
  task automatic test_scenes();
    load_case("scenes");
    set_deadline(60000 * (tile_count + 2));
    gap_percent = 20;
    ready_mode = 2;
    ready_percent = 60;
    stream_case(0);
    end_of_run();
  endtask

  // The banks tiles run one plane at hypothesis 1 through the index, each with its points in
  // another bank, so they take the same steps and a capture pass would show as a longer latency.
  task automatic test_degenerate();
    int budget;
    int worst;
    int shortest;
    int longest;
    load_case("degenerate");
    set_deadline(60000 * (tile_count + 6));
    ready_mode = 1;
    read_lanes();
    budget = 12000 + 192000 / (lanes > 0 ? lanes : 8);
    stream_case(0);
    wait_output();
    load_case("banks");
    stream_case(0);
    end_of_run();
    worst = largest_tile_interval();
    $display("largest tile interval %0d core cycles against a limit of %0d", worst, budget);
    if (worst > budget)
      fail($sformatf("a tile took %0d core cycles, over the limit of %0d", worst, budget));
    shortest = tile_latency[0];
    longest = tile_latency[0];
    for (int t = 1; t < tile_count; t++) begin
      shortest = tile_latency[t] < shortest ? tile_latency[t] : shortest;
      longest = tile_latency[t] > longest ? tile_latency[t] : longest;
    end
    $display("banks tiles leave their headers %0d to %0d cycles after their last point beat", shortest, longest);
    if (shortest < 0)
      fail("a tile of the banks case left no header");
    else if (longest - shortest > 32)
      fail($sformatf("tiles that take the same steps differ by %0d cycles in latency", longest - shortest));
  endtask

  task automatic test_merge_axis();
    gap_percent = 5;
    ready_mode = 2;
    ready_percent = 80;
    load_case("merge");
    set_deadline(60000 * (tile_count + 12));
    stream_case(0);
    wait_output();
    load_case("axis");
    stream_case(0);
    wait_output();
    load_case("crossing");
    stream_case(0);
    wait_output();
    load_case("refit");
    stream_case(0);
    end_of_run();
  endtask

  // Offset and flatness of the refit, under the reset set and a wider inlier band. The listed
  // runs reach this case through merge_axis, so this test is for runs by hand.
  task automatic test_refit();
    load_case("refit");
    set_deadline(60000 * (tile_count + 2));
    gap_percent = 10;
    ready_mode = 2;
    ready_percent = 80;
    stream_case(0);
    end_of_run();
  endtask

  // commits at random points of ingest and processing of the tile before
  task automatic test_configs();
    load_case("configs");
    set_deadline(80000 * (tile_count + 2));
    gap_percent = 10;
    ready_mode = 2;
    ready_percent = 70;
    stream_case(12000);
    end_of_run();
  endtask

  // output held low for thousands of cycles, across tile boundaries
  bit pattern_done;

  task automatic backpressure_pattern();
    int seen;
    ready_mode = 0;
    dsc_tready = 0;
    @(negedge core_clk);
    wait (dsc_hold);
    core_wait(30000);
    seen = tlast_count;
    while (!pattern_done) begin
      dsc_tready = 1;
      core_wait(random_range(2, 1, 200));
      if (tlast_count != seen || random_range(2, 0, 3) == 0) begin
        seen = tlast_count;
        dsc_tready = 0;
        core_wait(random_range(2, 1500, 6000));
      end
    end
    ready_mode = 1;
  endtask

  task automatic test_backpressure();
    load_case("backpressure");
    set_deadline(90000 * (tile_count + 2));
    pattern_done = 0;
    fork
      backpressure_pattern();
      begin
        stream_case(0);
        wait_output();
        pattern_done = 1;
      end
    join
    end_of_run();
    $display("longest point stream stall %0d core cycles", pts_stall_longest);
    if (pts_stall_longest < 1000)
      fail("back-pressure never held the point stream for 1000 cycles");
  endtask

  // short and long tiles are discarded, and only they
  task automatic length_registers();
    for (int dropped = 1; dropped <= 2; dropped++) begin
      @(negedge core_clk);
      wait (dropped_count >= dropped && !frame_dropping);
      ahb_wait(48);
      check_register(REG_DROPPED, dropped, "DROPPED after a discarded tile");
      check_register(REG_ERROR, 32'h1, "TILE_LENGTH after a discarded tile");
      ahb_write(REG_ERROR, 32'h0);
      check_register(REG_ERROR, 32'h1, "TILE_LENGTH after writing 0");
      ahb_write(REG_ERROR, 32'h1);
      error_expected = 0;
      check_register(REG_ERROR, 32'h0, "TILE_LENGTH after writing 1");
      check_register(REG_DROPPED, dropped, "DROPPED after clearing TILE_LENGTH");
    end
  endtask

  task automatic length_status();
    @(negedge core_clk);
    wait (first_beats >= 1 && frame_position == 0);
    ahb_wait(100);
    check_register(REG_STATUS, 32'h1, "STATUS while a tile is processed");
  endtask

  task automatic test_length();
    load_case("length");
    set_deadline(60000 * (tile_count + 2));
    gap_percent = 10;
    ready_mode = 2;
    ready_percent = 80;
    check_register(REG_ERROR, 32'h0, "ERROR before any tile");
    fork
      stream_case(0);
      length_registers();
      length_status();
    join
    end_of_run();
  endtask

  // register access
  task automatic regs_access();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] address;
    logic [11:0] unmapped [0:11];
    logic [31:0] shadow [0:7];

    check_reset_values("reset value");

    // unmapped addresses read 0
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h044;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h404;
    unmapped[6] = 12'h434;
    unmapped[7] = 12'h7FC;
    unmapped[8] = 12'h800;
    unmapped[9] = 12'h838;
    unmapped[10] = 12'hC08;
    unmapped[11] = 12'hFFC;
    for (int i = 0; i < 12; i++)
      check_register(unmapped[i], 32'h0, "unmapped read");

    // read and write of the shadow set
    for (int pass = 0; pass < 3; pass++) begin
      ahb_acquire();
      for (int i = 0; i < 8; i++) begin
        pattern = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : {4'(i), 28'h5A3_C96E} ^ (32'h0101_0101 << i);
        xfer_write_word(set_address(i), pattern);
      end
      for (int i = 0; i < 8; i++)
        xfer_read_word(set_address(i));
      ahb_run();
      ahb_release();
      for (int i = 0; i < 8; i++) begin
        check_value(set_address(i), xfer_rdata[8 + i], xfer_wdata[i], $sformatf("read back, pattern %0d", pass));
        shadow[i] = xfer_wdata[i];
      end
    end

    // writes to read-only and unmapped addresses change nothing
    ahb_acquire();
    xfer_write_word(REG_ID, 32'hFFFF_FFFF);
    xfer_write_word(REG_STATUS, 32'hFFFF_FFFF);
    xfer_write_word(REG_DROPPED, 32'hFFFF_FFFF);
    xfer_write_word(REG_TILES, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++)
      xfer_write_word(unmapped[i], 32'hFFFF_FFFF);
    ahb_run();
    ahb_release();
    check_register(REG_STATUS, 32'h0, "STATUS after a write");
    check_register(REG_DROPPED, 32'h0, "DROPPED after a write");
    check_register(REG_TILES, 32'h0, "TILES after a write");
    ahb_read(REG_ID, value);
    check_id(value, "ID after a write");
    for (int i = 0; i < 8; i++)
      check_register(set_address(i), shadow[i], "shadow after writes elsewhere");
    for (int i = 0; i < 12; i++)
      check_register(unmapped[i], 32'h0, "unmapped after a write");

    // the whole word, whatever the size and the low address bits
    ahb_acquire();
    xfer_add(1, 1, REG_SEED | 12'h1, 32'hA1B2_C3D4, 0, 2'b10, 3'b000);
    xfer_add(1, 1, REG_MERGE | 12'h2, 32'h1357_9BDF, 0, 2'b10, 3'b001);
    xfer_add(1, 0, REG_SEED | 12'h2, 32'h0, 0, 2'b10, 3'b001);
    xfer_add(1, 0, REG_SEED, 32'h0, 0, 2'b10, 3'b010);
    xfer_add(1, 0, REG_MERGE, 32'h0, 0, 2'b11, 3'b010);
    ahb_run();
    ahb_release();
    check_value(REG_SEED, xfer_rdata[2], 32'hA1B2_C3D4, "byte write and halfword read");
    check_value(REG_SEED, xfer_rdata[3], 32'hA1B2_C3D4, "byte write");
    check_value(REG_MERGE, xfer_rdata[4], 32'h1357_9BDF, "halfword write and SEQ read");

    // back-to-back transfers
    ahb_acquire();
    xfer_write_word(REG_THRESH0, 32'h0102_0304);
    xfer_write_word(REG_THRESH1, 32'h0506_0708);
    xfer_write_word(REG_THRESH2, 32'h090A_0B0C);
    xfer_read_word(REG_THRESH0);
    xfer_read_word(REG_THRESH1);
    xfer_write_word(REG_DIST, 32'h0000_1234);
    xfer_read_word(REG_THRESH2);
    xfer_read_word(REG_DIST);
    xfer_write_word(REG_SEED, 32'h0BAD_CAFE);
    xfer_read_word(REG_SEED);
    xfer_read_word(REG_SEED);
    ahb_run();
    ahb_release();
    check_value(REG_THRESH0, xfer_rdata[3], 32'h0102_0304, "back-to-back");
    check_value(REG_THRESH1, xfer_rdata[4], 32'h0506_0708, "back-to-back");
    check_value(REG_THRESH2, xfer_rdata[6], 32'h090A_0B0C, "back-to-back");
    check_value(REG_DIST, xfer_rdata[7], 32'h0000_1234, "read after a write to one address");
    if (xfer_rdata[9] !== 32'hA1B2_C3D4 && xfer_rdata[9] !== 32'h0BAD_CAFE)
      fail($sformatf("read in the data phase of a write to SEED gives %08h", xfer_rdata[9]));
    check_value(REG_SEED, xfer_rdata[10], 32'h0BAD_CAFE, "read after a write to one address");

    // no transfer without htrans[1], hsel or hready
    ahb_acquire();
    xfer_add(1, 1, REG_SEED, 32'h1111_1111, 0, 2'b00, 3'b010);
    xfer_add(1, 1, REG_SEED, 32'h2222_2222, 0, 2'b01, 3'b010);
    xfer_add(0, 1, REG_SEED, 32'h3333_3333, 2, 2'b10, 3'b010);
    xfer_add(0, 1, 12'h020, 32'hFFFF_FFFF, 5, 2'b10, 3'b010);
    xfer_write_word(REG_COMMIT, 32'h0);
    xfer_read_word(REG_COMMIT);
    xfer_add(0, 1, 12'h030, 32'h4444_4444, 4, 2'b10, 3'b010);
    xfer_write_word(REG_MERGE, 32'h5555_5555);
    xfer_add(0, 0, 12'h034, 32'h0, 3, 2'b10, 3'b010);
    xfer_read_word(REG_SEED);
    xfer_add(0, 1, 12'h038, 32'h6666_6666, 3, 2'b10, 3'b010);
    xfer_read_word(REG_MERGE);
    xfer_read_word(REG_COMMIT);
    ahb_run();
    ahb_release();
    check_value(REG_COMMIT, xfer_rdata[5], 32'h0, "COMMIT after a write of 0 behind a stalled transfer");
    check_value(REG_SEED, xfer_rdata[9], 32'h0BAD_CAFE, "SEED after transfers that are not this slave's");
    check_value(REG_MERGE, xfer_rdata[11], 32'h5555_5555, "MERGE written behind a stalled transfer");
    check_value(REG_COMMIT, xfer_rdata[12], 32'h0, "COMMIT after a write of 0 behind a stalled transfer");
    check_register(REG_THRESH0, 32'h0102_0304, "THRESH0 after another slave's write");
  endtask

  task automatic regs_commit();
    logic [31:0] value;
    int single;
    int busy;

    // one commit, then one while in flight, then a third that merges into the pending one
    stage_reset();
    commit_staged();
    single = commit_cycles;
    $display("a commit keeps BUSY for %0d AHB cycles", single);
    if (single > 100)
      fail($sformatf("a commit takes %0d AHB cycles", single));

    ahb_acquire();
    xfer_write_word(REG_COMMIT, 32'h1);
    xfer_write_word(REG_COMMIT, 32'h0);
    xfer_read_word(REG_COMMIT);
    xfer_read_word(REG_COMMIT);
    ahb_run();
    ahb_release();
    if (xfer_rdata[3][0] !== 1'b1)
      fail("COMMIT.BUSY cleared by a write of 0");
    wait_commit_idle("commit and a write of 0");

    ahb_acquire();
    xfer_write_word(REG_COMMIT, 32'h1);
    xfer_write_word(REG_COMMIT, 32'h1);
    xfer_write_word(REG_COMMIT, 32'h1);
    for (int i = 0; i < 90; i++)
      xfer_read_word(REG_COMMIT);
    ahb_run();
    ahb_release();
    busy = -1;
    for (int i = 4; i < xfer_count && busy < 0; i++)
      if (xfer_rdata[i][0] === 1'b0)
        busy = i - 3;
    if (xfer_rdata[4][0] !== 1'b1)
      fail($sformatf("COMMIT.BUSY does not read 1 after three commits: %0d %0d %0d %0d", xfer_rdata[3][0], xfer_rdata[4][0], xfer_rdata[5][0], xfer_rdata[6][0]));
    if (busy < 0)
      wait_commit_idle("pending commits");
    $display("three commits in a row keep BUSY for %0d AHB cycles", busy);
    if (busy >= 0 && (busy <= single + 2 || busy > 2 * single + single / 2 + 4))
      fail($sformatf("three commits in a row keep BUSY for %0d cycles, one for %0d", busy, single));

    // a commit of values that differ from the set in force
    stage_other();
    commit_staged();
    stage_reset();
    commit_staged();
  endtask

  task automatic regs_error();
    // discarded tiles raise DROPPED and TILE_LENGTH
    send_bad_tile(5);
    check_counters("after a short tile");
    check_register(REG_ERROR, 32'h1, "TILE_LENGTH after a short tile");
    ahb_write(REG_ERROR, 32'h0);
    check_register(REG_ERROR, 32'h1, "TILE_LENGTH after writing 0");
    ahb_write(REG_ERROR, 32'hFFFF_FFFF);
    error_expected = 0;
    check_register(REG_ERROR, 32'h0, "TILE_LENGTH after writing 1");
    send_bad_tile(TILE_BEATS + 6);
    check_counters("after a long tile");
    check_register(REG_ERROR, 32'h1, "TILE_LENGTH after a long tile");
    check_register(REG_DROPPED, 32'h2, "DROPPED after two tiles");
    check_register(REG_TILES, 32'h0, "TILES after two discarded tiles");
    check_register(REG_STATUS, 32'h0, "STATUS after two discarded tiles");
  endtask

  task automatic test_regs();
    load_case("degenerate");
    set_deadline(200000);
    ready_mode = 1;
    regs_access();
    regs_commit();
    regs_error();
    check_counters("end of run");
  endtask

  // core reset alone: mid-tile on the input and mid-output, then at every cycle of a commit
  task automatic core_reset_traffic();
    realtime asserted;
    logic [31:0] value;

    // the second tile's output stops after 20 beats, and the input after 600 beats of the next tile
    stream_tiles(1, 1, 0);
    stream_tiles(1, 1, 0);
    fork
      send_range(2, 0, 600);
      begin
        @(negedge core_clk);
        wait (tiles_out == 1);
        core_wait(1);
        ready_mode = 0;
        dsc_tready = 1;
        @(negedge core_clk);
        wait (queue_beat >= 20);
        core_wait(1);
        dsc_tready = 0;
        ahb_wait(48);
        check_register(REG_TILES, 32'h1, "TILES before the core reset");
      end
    join
    core_wait(3);

    core_reset_assert();
    asserted = $realtime;
    $display("core reset at %0.3f ns, input at beat 600 and output at beat %0d", asserted, queue_beat);
    fork
      core_reset_release(asserted);
      begin
        ahb_read(REG_ID, value);
        check_id(value, "ID during core reset");
        ahb_write(REG_CTRL, 32'h0);
        check_register(REG_CTRL, 32'h0, "CTRL written during core reset");
        ahb_write(REG_CTRL, configs_mem[8]);
      end
      begin
        // the first beat of a new tile waits from the fourth cycle of reset and goes in with the first ready
        @(negedge core_clk);
        wait (core_low_edges >= 4);
        core_wait(1);
        ready_mode = 2;
        stream_tiles(4, 1, 0);
      end
    join
    wait_output();
    check_counters("after the core reset");
    check_register(REG_STATUS, 32'h0, "STATUS after the core reset");
  endtask

  task automatic core_reset_commits();
    realtime asserted;
    int length;
    length = commit_cycles > 0 ? commit_cycles : 16;
    for (int offset = 0; offset <= length + 4; offset++) begin
      stage_set(offset % 2 == 0 ? 1 : 2);
      write_staged(1);
      ahb_wait(offset);
      core_reset_assert();
      asserted = $realtime;
      core_reset_release(asserted);
      config_known = 0;
      wait_port_ready();
      wait_commit_idle($sformatf("commit with a core reset at AHB cycle %0d", offset));
    end
  endtask

  // set 0 is in force and set 2 is cut by a reset halfway through its commit. Tiles 0 and 3 of the
  // configs case carry the same points under sets 0 and 2, so either output passes and a mixture fails.
  task automatic cut_commit(input bit core);
    int length;
    length = commit_cycles > 0 ? commit_cycles : 16;
    stage_set(0);
    commit_staged();
    stage_set(2);
    ahb_acquire();
    for (int i = 0; i < 8; i++)
      xfer_write_word(set_address(i), staged[i]);
    xfer_write_word(REG_COMMIT, 32'h1);
    ahb_run();
    ahb_wait(length / 2);
    if (core) begin
      ahb_release();
      core_reset_pulse();
      wait_port_ready();
    end else begin
      ahb_rst_n = 0;
      ahb_wait(16);
      ahb_rst_n = 1;
      ahb_release();
    end
    config_known = 0;
    wait_commit_idle("commit cut by a reset");
    alternative_for = 0;
    alternative_tile = 3;
    send_range(0, 0, TILE_BEATS);
    wait_output();
  endtask

  task automatic core_reset_rest();
    // the rest of an interrupted tile is discarded as a short tile
    stage_set(1);
    commit_staged();
    send_range(1, 0, 300);
    core_reset_pulse();
    wait_port_ready();
    send_rest(1, 300, 301);
    commit_staged();
    send_rest(1, 301, TILE_BEATS);
    stream_tiles(1, 1, 0);
    wait_output();
    check_counters("after the rest of an interrupted tile");
    check_register(REG_ERROR, 32'h1, "TILE_LENGTH after the rest of an interrupted tile");
  endtask

  task automatic test_core_reset();
    load_case("configs");
    set_deadline(300000);
    gap_percent = 5;
    ready_mode = 2;
    ready_percent = 70;
    stage_set(1);
    commit_staged();
    core_reset_traffic();
    core_reset_commits();
    cut_commit(1);
    core_reset_rest();
    end_of_run();
  endtask

  // AHB reset alone: mid-tile, then at every cycle of a commit
  task automatic ahb_reset_traffic();
    @(negedge core_clk);
    wait (frame_tile == 1 && frame_position >= 300);
    ahb_write(REG_SEED, 32'hCAFE_F00D);
    ahb_write(REG_CTRL, 32'h1);

    ahb_acquire();
    ahb_rst_n = 0;
    xfer_write_word(REG_SEED, 32'h1111_1111);
    xfer_write_word(REG_COMMIT, 32'h1);
    xfer_write_word(REG_ERROR, 32'h1);
    xfer_write_word(REG_THRESH0, 32'h2222_2222);
    xfer_read_word(REG_ID);
    xfer_write_word(REG_DIST, 32'h3333_3333);
    xfer_read_word(REG_SEED);
    for (int i = 0; i < 7; i++)
      xfer_add(1, 1, REG_MERGE, 32'h4444_4444, 0, 2'b10, 3'b010);
    ahb_run();
    ahb_wait(1);
    xfer_count = 0;
    ahb_rst_n = 1;
    xfer_write_word(REG_THRESH0, 32'h0F0E_0D0C);
    xfer_read_word(REG_ERROR);
    xfer_read_word(REG_THRESH0);
    xfer_read_word(REG_SEED);
    xfer_read_word(REG_CTRL);
    xfer_read_word(REG_COMMIT);
    xfer_read_word(REG_DIST);
    xfer_read_word(REG_MERGE);
    ahb_run();
    ahb_release();
    check_value(REG_ERROR, xfer_rdata[1], 32'h0, "TILE_LENGTH after AHB reset");
    check_value(REG_THRESH0, xfer_rdata[2], 32'h0F0E_0D0C, "write in the first cycle after AHB reset");
    check_value(REG_SEED, xfer_rdata[3], reset_value(REG_SEED), "SEED after AHB reset");
    check_value(REG_CTRL, xfer_rdata[4], 32'h0, "CTRL after AHB reset");
    check_value(REG_COMMIT, xfer_rdata[5], 32'h0, "COMMIT after AHB reset");
    check_value(REG_DIST, xfer_rdata[6], reset_value(REG_DIST), "DIST after AHB reset");
    check_value(REG_MERGE, xfer_rdata[7], reset_value(REG_MERGE), "MERGE after AHB reset");
    error_expected = 0;
    error_known = dropped_count == 0;
  endtask

  task automatic ahb_reset_commits();
    int length;
    length = commit_cycles > 0 ? commit_cycles : 16;
    for (int offset = 0; offset <= length + 4; offset++) begin
      stage_set(2);
      ahb_acquire();
      for (int i = 0; i < 8; i++)
        xfer_write_word(set_address(i), staged[i]);
      xfer_write_word(REG_COMMIT, 32'h1);
      ahb_run();
      ahb_wait(offset);
      ahb_rst_n = 0;
      ahb_wait(16);
      ahb_rst_n = 1;
      xfer_count = 0;
      if (offset % 2 == 0) begin
        xfer_write_word(REG_SEED, 32'h00C0_FFEE + offset);
        xfer_read_word(REG_CTRL);
        xfer_read_word(REG_SEED);
      end else begin
        xfer_read_word(REG_ID);
      end
      ahb_run();
      ahb_release();
      if (offset % 2 == 0)
        check_value(REG_SEED, xfer_rdata[2], 32'h00C0_FFEE + offset, "write in the first cycle after AHB reset");
      else
        check_id(xfer_rdata[0], "read in the first cycle after AHB reset");
      config_known = 0;
      wait_commit_idle($sformatf("commit with an AHB reset at cycle %0d", offset));
    end
  endtask

  task automatic test_ahb_reset();
    load_case("configs");
    set_deadline(300000);
    gap_percent = 5;
    ready_mode = 2;
    ready_percent = 70;
    send_bad_tile(8);
    check_counters("after a short tile");
    core_reset_pulse();
    wait_port_ready();
    check_counters("after the core reset");
    check_register(REG_ERROR, 32'h1, "TILE_LENGTH after the core reset");
    stage_set(1);
    commit_staged();
    fork
      stream_tiles(1, 1, 0);
      ahb_reset_traffic();
    join
    ahb_wait(48);
    check_register(REG_ERROR, 32'h0, "TILE_LENGTH some time after the AHB reset");
    stream_tiles(1, 1, 0);
    wait_output();
    ahb_reset_commits();
    cut_commit(0);
    stage_set(1);
    commit_staged();
    stream_tiles(1, 1, 0);
    end_of_run();
  endtask

  // both resets at the minimum length, from traffic, at every cycle of a commit
  task automatic test_both_resets();
    realtime asserted;
    int length;
    int tile;
    load_case("degenerate");
    set_deadline(20000 * 30);
    ready_mode = 2;
    ready_percent = 80;
    stage_reset();
    commit_staged();
    length = commit_cycles > 0 ? commit_cycles : 16;
    for (int offset = 0; offset <= length + 4; offset++) begin
      tile = offset % 2 == 1 ? 4 : 0;
      send_range(tile, 0, random_range(0, 64, 1000));
      stage_other();
      write_staged(1);
      ahb_wait(offset);

      ahb_rst_n = 0;
      #(0.3);
      core_rst_n = 0;
      asserted = $realtime;
      case (offset % 3)
        0: begin
          ahb_wait(16);
          ahb_rst_n = 1;
          core_reset_release(asserted);
        end
        1: begin
          core_reset_release(asserted);
          ahb_wait(24);
          ahb_rst_n = 1;
        end
        default: begin
          ahb_wait(16);
          ahb_rst_n = 1;
          #(20.0);
          core_reset_release(asserted);
        end
      endcase
      wait_port_ready();
      check_reset_values($sformatf("after both resets at commit cycle %0d", offset));
      error_expected = 0;
      error_known = 1;
      stream_tiles(tile, 1, 0);
      wait_output();
    end
    check_counters("end of run");
  endtask

  initial begin
    // inputs idle, both resets asserted from time 0
    core_rst_n = 0;
    ahb_rst_n = 0;
    pts_tdata = '0;
    pts_tvalid = 0;
    pts_tlast = 0;
    dsc_tready = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b001;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    other_owner = 0;
    other_ready = 1;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    errors = 0;
    mismatches = 0;
    finished = 0;
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_acted = 0;
    port_quiet = 0;
    last_progress = 0;
    deadline_cycles = 100000;
    points_taken = 0;
    descriptors_taken = 0;
    tiles_checked = 0;
    pts_stall = 0;
    pts_stall_longest = 0;
    frame_tile = -1;
    first_beats = 0;
    alternative_for = -1;
    alternative_tile = -1;
    pts_tile_tag = -1;
    pts_beat_tag = 0;
    queue_head = 0;
    queue_tail = 0;
    tile_errors = 0;
    tlast_count = 0;
    commits = 0;
    commit_cycles = 0;
    error_expected = 0;
    error_known = 1;
    ahb_cycle = 0;
    ahb_low_edges = 0;
    ahb_reset_acted = 0;
    ahb_transfers = 0;
    ahb_lock = 0;
    xfer_count = 0;
    gap_percent = 0;
    ready_mode = 0;
    ready_percent = 100;
    pattern_done = 0;
    lanes = 0;
    core_reset_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("tiles=%d", tile_limit))
      tile_limit = 0;
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    $display("test %s, seed %0d", test_name, seed);

    // both resets for the minimum length, the AHB one released on its clock edge
    #(RESET_NS);
    ahb_wait(1);
    ahb_rst_n = 1;
    core_reset_release(0.0);
    wait_port_ready();

    if (test_name == "workload")
      test_workload();
    else if (test_name == "scenes")
      test_scenes();
    else if (test_name == "regs")
      test_regs();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ahb_reset")
      test_ahb_reset();
    else if (test_name == "both_resets")
      test_both_resets();
    else if (test_name == "length")
      test_length();
    else if (test_name == "degenerate")
      test_degenerate();
    else if (test_name == "merge_axis")
      test_merge_axis();
    else if (test_name == "configs")
      test_configs();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "refit")
      test_refit();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
