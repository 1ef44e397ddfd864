// Tamarack-ZC top-level testbench

module tamarack_zc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tamarack_zc_model_pkg::packet_t;
  import tamarack_zc_model_pkg::status_t;
  import tamarack_zc_model_pkg::atom_t;
  import tamarack_zc_model_pkg::tamarack_zc_model;
  import tamarack_zc_model_pkg::decode_tile;
  import tamarack_zc_tb_pkg::*;

  localparam longint STATUS_EDGES = 8;
  localparam longint EVICT_STATUS_EDGES = 6;
  localparam longint READY_EDGES = 4;
  localparam int SKID_ENTRIES = 2;
  localparam int ERROR_LIMIT = 8;
  localparam longint PROGRESS_EDGES = 2000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dw_valid = 1'b0;
  logic         dw_ready;
  logic [1:0]   dw_op = '0;
  logic [4:0]   dw_slot = '0;
  logic [2:0]   dw_block = '0;
  logic [7:0]   dw_mask = '0;
  logic [191:0] dw_depth = '0;
  logic [31:0]  dw_plane_z = '0;
  logic [27:0]  dw_plane_dx = '0;
  logic [27:0]  dw_plane_dy = '0;
  logic         l2_valid;
  logic         l2_ready = 1'b1;
  logic [255:0] l2_data;
  logic [31:0]  l2_tile;
  logic [2:0]   l2_atom;
  logic         l2_last;
  logic         l2_reply;
  logic         st_valid;
  logic [4:0]   st_slot;
  logic [2:0]   st_code;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tamarack_zc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dw_valid    (dw_valid),
    .dw_ready    (dw_ready),
    .dw_op       (dw_op),
    .dw_slot     (dw_slot),
    .dw_block    (dw_block),
    .dw_mask     (dw_mask),
    .dw_depth    (dw_depth),
    .dw_plane_z  (dw_plane_z),
    .dw_plane_dx (dw_plane_dx),
    .dw_plane_dy (dw_plane_dy),
    .l2_valid    (l2_valid),
    .l2_ready    (l2_ready),
    .l2_data     (l2_data),
    .l2_tile     (l2_tile),
    .l2_atom     (l2_atom),
    .l2_last     (l2_last),
    .l2_reply    (l2_reply),
    .st_valid    (st_valid),
    .st_slot     (st_slot),
    .st_code     (st_code),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  longint watchdog_edges = 20000;

  // Generators: one for the packet streams, one for timing noise
  random_source source;
  random_source noise;

  // Stimulus queue and driver state
  item_t  items[$];
  item_t  followers[$];
  item_t  offered;
  bit     offering = 1'b0;
  bit     started = 1'b0;
  int     idle_left = 0;
  int     l2_ready_percent = 100;
  int     reset_request = 0;
  int     reset_left = 5;
  int     follower_delay = 0;
  int     follower_wait = 0;
  bit     follower_armed = 1'b0;
  bit     evict_after_reset = 1'b0;
  bit     reset_evict_due = 1'b0;
  bit     reset_read_due = 1'b0;
  logic   next_rst_n = 1'b0;
  logic   next_l2_ready = 1'b1;
  packet_t next_packet;
  bit     finished = 1'b0;

  // Port observation
  longint edge_count = 0;
  bit     reset_acted = 1'b0;
  bit     reset_before = 1'b1;
  bit     holding = 1'b0;
  atom_t  held;
  bit     awaiting_ready = 1'b0;
  bit     recovering = 1'b0;
  longint reset_end_edge = 0;
  bit     ready_rising = 1'b0;
  longint stalls_sure = 0;
  longint stalls_all = 0;
  bit     bubble_due = 1'b0;

  // Reference model and expectations
  tamarack_zc_model  model;
  status_expectation expected_statuses[$];
  atom_expectation   expected_atoms[$];
  counter_clear      latest_clear;
  status_expectation waiting_evict;
  atom_expectation   waiting_config;
  longint            waiting_config_edge = 0;

  // Own copy of every tile, registers and counters
  bit          shadow_open [32];
  logic [23:0] shadow_depths [32][64];
  logic [2:0]  enables = 3'b111;
  logic [23:0] clear_depth = 24'hFFFFFF;
  logic [31:0] count_writes = 0;
  logic [31:0] count_plane = 0;
  logic [31:0] count_differential = 0;
  logic [31:0] count_raw = 0;
  logic [31:0] count_atoms = 0;
  logic [31:0] count_errors = 0;

  // Tallies for progress and the summary
  int     errors = 0;
  int     packets_accepted = 0;
  int     packets_by_op [4];
  int     statuses_checked = 0;
  int     atoms_checked = 0;
  int     replies_checked = 0;
  int     stall_reads = 0;
  int     tiles_decoded = 0;
  int     codes_seen [8];
  int     resets = 0;
  int     discarded = 0;
  int     dropped_statuses = 0;
  int     dropped_atoms = 0;
  int     mid_tile_atoms = 0;
  int     config_moves = 0;
  int     most_owed = 0;
  int     tile_atoms_out = 0;
  longint first_write_edge = -1;
  longint last_write_edge = -1;
  longint measured_writes = 0;
  int     next_tile = 0;

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Report a failure, and stop once enough have been seen
  function automatic void fail(string message);
    errors++;
    $display("ERROR %s edge %0d: %s", test_name, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[edge %0d] %s: %s", edge_count, test_name, message);
  endfunction

  function automatic void progress();
    note($sformatf("%0d packets (%0d writes, %0d clears, %0d evicts, %0d configuration), %0d statuses, %0d atoms%s",
                   packets_accepted, packets_by_op[0], packets_by_op[1], packets_by_op[2], packets_by_op[3],
                   statuses_checked, atoms_checked, $sformatf(" and %0d replies checked", replies_checked)));
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    progress();
    $display("summary %s seed %0d: %0d edges, %0d resets, %0d packets discarded by a reset, %0d statuses and %0d %s",
             test_name, seed, edge_count, resets, discarded, dropped_statuses, dropped_atoms,
             "atoms dropped by a reset");
    $display("summary %s: status codes 0-7 seen %0d %0d %0d %0d %0d %0d %0d %0d, %0d tiles rebuilt, %0d STALLS reads, %0d %s",
             test_name, codes_seen[0], codes_seen[1], codes_seen[2], codes_seen[3], codes_seen[4], codes_seen[5],
             codes_seen[6], codes_seen[7], tiles_decoded, stall_reads, stalls_all, "stall edges");
    $display("summary %s: %0d configuration packets moved on, at most %0d earlier atoms or replies owed then",
             test_name, config_moves, most_owed);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %s: %0d errors", test_name, errors);
    end
  endfunction

  // Watch the model's own outcome of a packet against the bench's copy
  function automatic void check_prediction(item_t item, int number, status_t statuses[$], atom_t atoms[$],
                                           bit stall_read, logic [31:0] count, bit counted);
    packet_t     packet;
    string       text;
    int          atom_total;
    logic [23:0] depths [64];
    packet = item.packet;
    text = $sformatf("packet %0d (%s)", number, packet_text(packet));

    // One status for every packet but a configuration packet
    if (packet.op == 2'd3) begin
      if (statuses.size() != 0) begin
        fail($sformatf("model gives a status for %s", text));
      end
    end else if (statuses.size() != 1 || statuses[0].slot !== packet.slot) begin
      fail($sformatf("model gives %0d statuses for %s, or the wrong slot", statuses.size(), text));
      return;
    end

    // Directed outcome
    if (item.expect_code >= 0 && statuses.size() == 1 && statuses[0].code !== 3'(item.expect_code)) begin
      fail($sformatf("%s: model gives code %0d, the bench expects %0d", text, statuses[0].code, item.expect_code));
    end

    case (packet.op)
      2'd0, 2'd1: begin
        if (atoms.size() != 0 || statuses[0].code < 3'd1 || statuses[0].code > 3'd3
            || packet.op == 2'd1 && statuses[0].code !== 3'd1) begin
          fail($sformatf("model gives code %0d and %0d atoms for %s", statuses[0].code, atoms.size(), text));
        end
        if (model.code(int'(packet.slot)) !== statuses[0].code) begin
          fail($sformatf("model holds code %0d for slot %0d after %s, which reported %0d",
                         model.code(int'(packet.slot)), packet.slot, text, statuses[0].code));
        end
      end

      2'd2: begin
        if (model.code(int'(packet.slot)) !== 3'd0) begin
          fail($sformatf("model leaves slot %0d open after %s", packet.slot, text));
        end
        if (!shadow_open[packet.slot]) begin
          if (statuses[0].code !== 3'd7 || atoms.size() != 0) begin
            fail($sformatf("model gives code %0d and %0d atoms for %s of an empty slot", statuses[0].code,
                           atoms.size(), text));
          end
          return;
        end

        // Atom count, indexes and header follow the format
        case (statuses[0].code)
          3'd4: atom_total = 1;
          3'd5: atom_total = 2;
          3'd6: atom_total = 6;
          default: atom_total = -1;
        endcase
        if (atom_total < 0 || atoms.size() != atom_total) begin
          fail($sformatf("model gives code %0d with %0d atoms for %s", statuses[0].code, atoms.size(), text));
          return;
        end
        foreach (atoms[j]) begin
          if (atoms[j].tile !== packet.depth[31:0] || atoms[j].atom !== 3'(j) || atoms[j].reply !== 1'b0
              || atoms[j].last !== (j == atom_total - 1)) begin
            fail($sformatf("model atom %0d of %s: %s", j, text, atom_text(atoms[j])));
          end
        end
        if (statuses[0].code != 3'd6 && atoms[0].data[2:0] !== statuses[0].code) begin
          fail($sformatf("model atom header %0d for code %0d of %s", atoms[0].data[2:0], statuses[0].code, text));
        end

        // Format against the enables and the residuals of the written depths
        if (statuses[0].code == 3'd4 && (!enables[0] || atoms[0].data[3] && !enables[1])) begin
          fail($sformatf("model stores %s as a plane atom with enables %b", text, enables));
        end
        if (statuses[0].code == 3'd5 && (!enables[2] || !residuals_fit(shadow_depths[packet.slot]))) begin
          fail($sformatf("model stores %s as differential atoms with enables %b", text, enables));
        end
        if (statuses[0].code == 3'd6 && enables[2] && residuals_fit(shadow_depths[packet.slot])) begin
          fail($sformatf("model stores %s as raw atoms although every residual fits", text));
        end

        // Check that the atoms rebuild the written depths
        decode_tile(atoms, depths);
        tiles_decoded++;
        for (int i = 0; i < 64; i++) begin
          if (depths[i] !== shadow_depths[packet.slot][i]) begin
            fail($sformatf("atoms of %s rebuild sample %0d as %h, written %h", text, i, depths[i],
                           shadow_depths[packet.slot][i]));
            break;
          end
        end
      end

      default: begin
        if (atoms.size() != 1 || atoms[0].reply !== 1'b1 || atoms[0].last !== 1'b1 || atoms[0].tile !== '0
            || atoms[0].atom !== '0 || atoms[0].data[255:32] !== '0) begin
          fail($sformatf("model reply for %s is not one reply atom", text));
        end else if (counted && atoms[0].data[31:0] !== count) begin
          fail($sformatf("model replies %h to %s, the bench counts %h", atoms[0].data[31:0], text, count));
        end
        if (stall_read !== (packet.depth[1:0] == 2'd0 && packet.depth[7:4] == 4'd8)) begin
          fail($sformatf("model marks %s as a STALLS read: %b", text, stall_read));
        end
      end
    endcase
  endfunction

  // Check that the first packet taken after a reset is the evict offered for it
  function automatic void check_reset_evict(item_t item);
    reset_evict_due = 1'b0;
    if (item.packet.op != 2'd2 || item.expect_code != 7 || !ready_rising) begin
      fail($sformatf("first packet after the reset is %s%s, not the evict of an empty slot as dw_ready rises",
                     packet_text(item.packet), ready_rising ? "" : " after dw_ready rose"));
    end else begin
      note($sformatf("%s taken as dw_ready rose after the reset", packet_text(item.packet)));
    end
  endfunction

  // Check that the first packet taken after a reset is the read of ERRORS offered for it
  function automatic void check_reset_read(item_t item);
    reset_read_due = 1'b0;
    if (item.packet.op != 2'd3 || item.packet.depth[1:0] != 2'd0 || item.packet.depth[7:4] != 4'd9 || !ready_rising)
    begin
      fail($sformatf("first packet after the reset is %s%s, not the read of ERRORS as dw_ready rises",
                     packet_text(item.packet), ready_rising ? "" : " after dw_ready rose"));
    end else begin
      note("read of ERRORS taken as dw_ready rose after the reset");
    end
  endfunction

  // Apply an accepted packet to the model and the bench's copy
  function automatic void accept(item_t item);
    status_t           statuses[$];
    atom_t             atoms[$];
    bit                stall_read;
    packet_t           packet;
    int                number;
    logic [31:0]       count;
    bit                counted;
    counter_clear      clear;
    status_expectation status_entry;
    atom_expectation   atom_entry;

    packet = item.packet;
    packets_accepted++;
    number = packets_accepted;
    packets_by_op[packet.op]++;
    model.apply(packet, statuses, atoms, stall_read);

    // Bench's own value of a reply
    counted = 1'b0;
    count = '0;
    if (packet.op == 2'd3) begin
      counted = 1'b1;
      case (packet.depth[1:0])
        2'd0: begin
          case (packet.depth[7:4])
            4'd0: count = 32'(enables);
            4'd1: count = 32'(clear_depth);
            4'd2: count = count_writes;
            4'd4: count = count_plane;
            4'd5: count = count_differential;
            4'd6: count = count_raw;
            4'd7: count = count_atoms;
            4'd9: count = count_errors;
            4'd3, 4'd8: counted = 1'b0;
            default: count = '0;
          endcase
        end
        2'd1: count = 32'(packet.depth[10:8]);
        2'd2: count = 32'(packet.depth[47:24]);
        default: count = '0;
      endcase
    end
    check_prediction(item, number, statuses, atoms, stall_read, count, counted);

    // Queue what the ports must show
    foreach (statuses[k]) begin
      status_entry = new();
      status_entry.status = statuses[k];
      status_entry.packet = packet;
      status_entry.number = number;
      status_entry.accepted = edge_count;
      status_entry.deadline = edge_count + STATUS_EDGES;
      status_entry.late = 1'b0;
      if (packet.op == 2'd2) begin
        status_entry.deadline = -1;
        waiting_evict = status_entry;
      end
      expected_statuses.push_back(status_entry);
    end
    clear = null;
    if (packet.op == 2'd3 && packet.depth[1:0] == 2'd3) begin
      clear = new();
      clear.stalls_accepted = stalls_sure;
      clear.stalls_replied = 0;
    end
    foreach (atoms[k]) begin
      atom_entry = new();
      atom_entry.atom = atoms[k];
      atom_entry.packet = packet;
      atom_entry.number = number;
      atom_entry.stall_read = stall_read;
      atom_entry.counted = counted;
      atom_entry.count = count;
      atom_entry.stalls_accepted = stalls_sure;
      atom_entry.since = latest_clear;
      atom_entry.clear = clear;
      expected_atoms.push_back(atom_entry);
      if (packet.op == 2'd3) begin
        waiting_config = atom_entry;
        waiting_config_edge = edge_count;
      end
    end
    if (stall_read) begin
      stall_reads++;
    end

    // Update the copy
    case (packet.op)
      2'd0: begin
        if (!shadow_open[packet.slot]) begin
          shadow_open[packet.slot] = 1'b1;
          for (int i = 0; i < 64; i++) begin
            shadow_depths[packet.slot][i] = clear_depth;
          end
        end
        for (int i = 0; i < 8; i++) begin
          if (packet.mask[i]) begin
            shadow_depths[packet.slot][tile_index(int'(packet.block), i)] = packet.depth[24*i +: 24];
          end
        end
        count_writes++;
        if (first_write_edge < 0) begin
          first_write_edge = edge_count;
        end
        last_write_edge = edge_count;
        measured_writes++;
      end
      2'd1: begin
        shadow_open[packet.slot] = 1'b1;
        for (int i = 0; i < 64; i++) begin
          shadow_depths[packet.slot][i] = packet.depth[23:0];
        end
      end
      2'd2: begin
        if (!shadow_open[packet.slot]) begin
          count_errors++;
        end else if (statuses.size() == 1) begin
          case (statuses[0].code)
            3'd4: count_plane++;
            3'd5: count_differential++;
            3'd6: count_raw++;
            default: ;
          endcase
          count_atoms += 32'(atoms.size());
        end
        shadow_open[packet.slot] = 1'b0;
      end
      default: begin
        case (packet.depth[1:0])
          2'd0: begin
            if (packet.depth[7:4] == 4'd9) begin
              count_errors = '0;
            end
          end
          2'd1: enables = packet.depth[10:8];
          2'd2: clear_depth = packet.depth[47:24];
          2'd3: begin
            count_writes = '0;
            count_plane = '0;
            count_differential = '0;
            count_raw = '0;
            count_atoms = '0;
            count_errors = '0;
            latest_clear = clear;
          end
          default: ;
        endcase
      end
    endcase
  endfunction

  // Empty every expectation and copy at a reset
  function automatic void start_reset();
    resets++;
    if (reset_acted) begin
      note($sformatf("rst_n low, %0d statuses and %0d atoms or replies in flight dropped%s", expected_statuses.size(),
                     expected_atoms.size(), tile_atoms_out > 0 ? $sformatf(", tile cut after %0d atoms", tile_atoms_out)
                                                                : ""));
    end
    tile_atoms_out = 0;
    dropped_statuses += expected_statuses.size();
    dropped_atoms += expected_atoms.size();
    expected_statuses.delete();
    expected_atoms.delete();
    latest_clear = null;
    waiting_evict = null;
    waiting_config = null;
    bubble_due = 1'b0;
    model.reset();
    foreach (shadow_open[slot]) begin
      shadow_open[slot] = 1'b0;
    end
    enables = 3'b111;
    clear_depth = 24'hFFFFFF;
    count_writes = '0;
    count_plane = '0;
    count_differential = '0;
    count_raw = '0;
    count_atoms = '0;
    count_errors = '0;
    stalls_sure = 0;
    stalls_all = 0;
    awaiting_ready = 1'b0;
    recovering = 1'b0;
  endfunction

  // Compare a status with the oldest one expected
  function automatic void take_status();
    status_t           seen;
    status_expectation expected;
    seen.slot = st_slot;
    seen.code = st_code;
    if (expected_statuses.size() == 0) begin
      fail($sformatf("status %s seen, none expected", status_text(seen)));
      return;
    end
    expected = expected_statuses.pop_front();
    statuses_checked++;
    codes_seen[st_code]++;
    if (seen !== expected.status) begin
      fail($sformatf("status of packet %0d (%s): expected %s, seen %s", expected.number, packet_text(expected.packet),
                     status_text(expected.status), status_text(seen)));
    end
    assert (expected.late || expected.deadline < 0 || edge_count <= expected.deadline)
    else fail($sformatf("status of packet %0d (%s) sampled %0d edges after its acceptance, deadline edge %0d",
                        expected.number, packet_text(expected.packet), edge_count - expected.accepted,
                        expected.deadline));
  endfunction

  // Compare an atom or reply with the oldest one expected
  function automatic void take_atom();
    atom_t           seen;
    atom_expectation expected;
    longint          low;
    longint          high;
    seen.data = l2_data;
    seen.tile = l2_tile;
    seen.atom = l2_atom;
    seen.last = l2_last;
    seen.reply = l2_reply;
    if (!seen.reply && !seen.last && seen.atom != 3'd0) begin
      mid_tile_atoms++;
    end
    tile_atoms_out = (seen.reply || seen.last) ? 0 : tile_atoms_out + 1;
    if (expected_atoms.size() == 0) begin
      fail($sformatf("atom seen, none expected: %s", atom_text(seen)));
      return;
    end
    expected = expected_atoms.pop_front();
    if (expected.atom.reply) begin
      replies_checked++;
    end else begin
      atoms_checked++;
    end

    if (!expected.stall_read) begin
      if (seen !== expected.atom) begin
        fail($sformatf("l2 output of packet %0d (%s):\n  expected %s\n  seen     %s", expected.number,
                       packet_text(expected.packet), atom_text(expected.atom), atom_text(seen)));
      end
    end else begin

      // STALLS lies between the counts at acceptance and at the reply
      if (expected.since == null) begin
        low = expected.stalls_accepted;
        high = stalls_all;
      end else begin
        low = expected.stalls_accepted - expected.since.stalls_replied;
        high = stalls_sure - expected.since.stalls_accepted;
      end
      if (seen.data[255:32] !== '0 || seen.tile !== '0 || seen.atom !== '0 || !seen.last || !seen.reply
          || $isunknown(seen.data[31:0]) || longint'(seen.data[31:0]) < low || longint'(seen.data[31:0]) > high) begin
        fail($sformatf("STALLS reply of packet %0d: expected %0d to %0d, seen %s", expected.number, low, high,
                       atom_text(seen)));
      end
    end
    if (expected.counted && seen.data[31:0] !== expected.count) begin
      fail($sformatf("reply of packet %0d (%s) is %h, the bench counts %h", expected.number,
                     packet_text(expected.packet), seen.data[31:0], expected.count));
    end
    if (expected.clear != null) begin
      expected.clear.stalls_replied = stalls_sure;
    end
  endfunction

  // Check the outputs at one edge, then take the input handshake
  function automatic bit observe();
    bit                reset_now;
    bit                handshake;
    status_expectation oldest;
    int                owed;
    reset_now = (rst_n !== 1'b1);
    handshake = (dw_valid === 1'b1 && dw_ready === 1'b1);

    if (reset_acted) begin

      // Known control outputs
      if ($isunknown({dw_ready, l2_valid, st_valid})) begin
        fail($sformatf("unknown control output: dw_ready %b l2_valid %b st_valid %b", dw_ready, l2_valid, st_valid));
      end
      if (l2_valid === 1'b1 && $isunknown({l2_data, l2_tile, l2_atom, l2_last, l2_reply})) begin
        fail($sformatf("unknown l2 payload while l2_valid: %s", atom_text({l2_data, l2_tile, l2_atom, l2_last,
                                                                           l2_reply})));
      end
      if (st_valid === 1'b1 && $isunknown({st_slot, st_code})) begin
        fail($sformatf("unknown status payload: slot %b code %b", st_slot, st_code));
      end

      if (reset_before) begin

        // Quiet ports in the cycle after an edge that sampled rst_n low
        if (dw_ready !== 1'b0 || l2_valid !== 1'b0 || st_valid !== 1'b0) begin
          fail($sformatf("transfer offered in reset: dw_ready %b l2_valid %b st_valid %b", dw_ready, l2_valid,
                         st_valid));
        end
      end else begin

        // Held l2 output under back-pressure
        if (holding && (l2_valid !== 1'b1 || {l2_data, l2_tile, l2_atom, l2_last, l2_reply} !== held)) begin
          fail($sformatf("l2 output moved while l2_ready was low:\n  held %s\n  now  l2_valid %b %s",
                         atom_text(held), l2_valid, atom_text({l2_data, l2_tile, l2_atom, l2_last, l2_reply})));
        end

        if (st_valid === 1'b1) begin
          take_status();
        end
        if (l2_valid === 1'b1 && l2_ready === 1'b1) begin
          take_atom();
        end
      end

      // An evict's deadline starts at the first edge after it that samples dw_ready high
      if (waiting_evict != null && dw_ready === 1'b1 && edge_count > waiting_evict.accepted) begin
        waiting_evict.deadline = edge_count + EVICT_STATUS_EDGES;
        waiting_evict = null;
      end

      // A configuration packet moves on only once the atom buffer is empty and no
      // earlier reply is on its way to it. When dw_ready rises behind it, earlier
      // packets can therefore owe no more atoms or replies than the skid buffer holds.
      if (waiting_config != null && dw_ready === 1'b1 && edge_count > waiting_config_edge) begin
        owed = 0;
        foreach (expected_atoms[k]) begin
          if (expected_atoms[k].number < waiting_config.number) begin
            owed++;
          end
        end
        config_moves++;
        if (owed > most_owed) begin
          most_owed = owed;
        end
        if (owed > SKID_ENTRIES) begin
          fail($sformatf("packet %0d (%s) moved on with %0d earlier atoms or replies owed, the skid buffer holds %0d",
                         waiting_config.number, packet_text(waiting_config.packet), owed, SKID_ENTRIES));
        end
        waiting_config = null;
      end

      // Status latency
      if (expected_statuses.size() > 0) begin
        oldest = expected_statuses[0];
        if (!oldest.late && oldest.deadline >= 0 && edge_count > oldest.deadline) begin
          oldest.late = 1'b1;
          fail($sformatf("no status by edge %0d for packet %0d (%s) accepted at edge %0d, expected %s",
                         oldest.deadline, oldest.number, packet_text(oldest.packet), oldest.accepted,
                         status_text(oldest.status)));
        end
      end

      // Bubble after an evict or configuration packet
      if (bubble_due && dw_ready !== 1'b0) begin
        fail("dw_ready high in the cycle after an evict or configuration packet was accepted");
      end

      // Ready after reset
      if (awaiting_ready) begin
        if (dw_ready === 1'b1) begin
          awaiting_ready = 1'b0;
          if (resets > 1) begin
            note($sformatf("dw_ready high %0d edges after the reset ended%s", edge_count - reset_end_edge,
                           dw_valid === 1'b1 ? ", with a packet waiting" : ""));
          end
        end else if (edge_count >= reset_end_edge + READY_EDGES) begin
          awaiting_ready = 1'b0;
          fail($sformatf("dw_ready still low %0d edges after the reset ended at edge %0d", READY_EDGES,
                         reset_end_edge));
        end
      end
    end

    if (reset_now) begin
      if (!reset_before || !reset_acted) begin
        start_reset();
      end
      if (handshake && reset_acted) begin
        discarded++;
        note($sformatf("packet (%s) taken at the first reset edge and discarded", packet_text(offered.packet)));
      end
      holding = 1'b0;
      reset_acted = 1'b1;
    end else begin
      if (reset_before) begin
        reset_end_edge = edge_count;
        awaiting_ready = 1'b1;
        recovering = 1'b1;
      end

      // Stall edges, uncertain until dw_ready first rises after a reset
      if (dw_valid === 1'b1 && dw_ready !== 1'b1) begin
        stalls_all++;
        if (!recovering) begin
          stalls_sure++;
        end
      end
      ready_rising = recovering && dw_ready === 1'b1;
      if (dw_ready === 1'b1) begin
        recovering = 1'b0;
      end

      bubble_due = 1'b0;
      if (handshake && reset_acted) begin
        if (reset_evict_due) begin
          check_reset_evict(offered);
        end else if (reset_read_due) begin
          check_reset_read(offered);
        end
        accept(offered);
        bubble_due = (offered.packet.op == 2'd2 || offered.packet.op == 2'd3);
      end
      holding = reset_acted && l2_valid === 1'b1 && l2_ready !== 1'b1;
      held = {l2_data, l2_tile, l2_atom, l2_last, l2_reply};
    end
    reset_before = reset_now;
    return handshake;
  endfunction

  // Choose the inputs for the next cycle
  function automatic void plan_inputs(bit handshake);
    item_t       item;
    bit          reset_now;
    int          slot;
    logic [31:0] tile;
    reset_now = (rst_n !== 1'b1);

    // Hold rst_n low for the requested edges
    if (reset_now && reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        next_rst_n = 1'b1;
        started = 1'b1;
        follower_wait = follower_delay;
        follower_armed = (followers.size() > 0);
      end
    end else if (!reset_now && next_rst_n && reset_request > 0) begin
      next_rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
    end

    // Offer the packets kept for the end of a reset
    if (follower_armed) begin
      if (follower_wait == 0) begin
        while (followers.size() > 0) begin
          items.push_front(followers.pop_back());
        end
        follower_armed = 1'b0;
      end else begin
        follower_wait--;
      end
    end

    // Put an evict of an empty slot and a read of ERRORS first in the cycle
    // after a reset ends. A packet held over the reset goes back behind them,
    // which is safe because dw_ready is still low.
    if (evict_after_reset && !reset_now && edge_count == reset_end_edge) begin
      item.idle = 1'b0;
      item.cycles = 0;
      item.expect_code = -1;
      config_packet(noise, 2'd0, 4'd9, 3'd0, '0, item.packet);
      if (offering) begin
        items.push_front(offered);
        offering = 1'b0;
      end
      items.push_front(item);
      slot = noise.range(0, 31);
      tile = noise.word();
      evict_packet(noise, slot, tile, item.packet);
      item.expect_code = 7;
      items.push_front(item);
      reset_evict_due = 1'b1;
    end

    // Next packet or idle cycle
    if (handshake) begin
      offering = 1'b0;
    end
    if (!offering) begin
      if (idle_left > 0) begin
        idle_left--;
      end
      if (idle_left == 0 && started && items.size() > 0) begin
        item = items.pop_front();
        if (item.idle) begin
          idle_left = item.cycles;
        end else begin
          offered = item;
          offering = 1'b1;
        end
      end
    end
    if (offering) begin
      next_packet = offered.packet;
    end else begin
      noise_packet(noise, next_packet);
    end
    next_l2_ready = noise.chance(l2_ready_percent);
  endfunction

  // Clocked checker and driver
  always @(posedge clk) begin
    bit handshake;
    if (!finished) begin
      edge_count++;
      handshake = observe();
      plan_inputs(handshake);
      dw_valid <= offering;
      dw_op <= next_packet.op;
      dw_slot <= next_packet.slot;
      dw_block <= next_packet.block;
      dw_mask <= next_packet.mask;
      dw_depth <= next_packet.depth;
      dw_plane_z <= next_packet.z;
      dw_plane_dx <= next_packet.dx;
      dw_plane_dy <= next_packet.dy;
      l2_ready <= next_l2_ready;
      rst_n <= next_rst_n;
      if (edge_count % PROGRESS_EDGES == 0) begin
        progress();
      end
      if (edge_count > watchdog_edges) begin
        fail($sformatf("watchdog: run not finished after %0d edges", watchdog_edges));
        finish_run();
      end
    end
  end

  // Queue packets and idle cycles
  function automatic void send(packet_t packet, int expect_code = -1);
    item_t item;
    item.idle = 1'b0;
    item.cycles = 0;
    item.packet = packet;
    item.expect_code = expect_code;
    items.push_back(item);
  endfunction

  function automatic void pause(int cycles);
    item_t item;
    item.idle = 1'b1;
    item.cycles = cycles;
    item.packet = '0;
    item.expect_code = -1;
    if (cycles > 0) begin
      items.push_back(item);
    end
  endfunction

  function automatic void write_on_plane(int slot, int block, logic [7:0] mask, plane_t plane, int expect_code = -1);
    packet_t packet;
    write_packet(source, slot, block, mask, block_on_plane(plane, block), plane, packet);
    send(packet, expect_code);
  endfunction

  function automatic void write_depths(int slot, int block, logic [7:0] mask, logic [191:0] depths, plane_t plane);
    send_write(slot, block, mask, depths, plane, -1);
  endfunction

  function automatic void send_write(int slot, int block, logic [7:0] mask, logic [191:0] depths, plane_t plane,
                                     int expect_code);
    packet_t packet;
    write_packet(source, slot, block, mask, depths, plane, packet);
    send(packet, expect_code);
  endfunction

  function automatic void clear_slot(int slot, logic [23:0] depth);
    packet_t packet;
    clear_packet(source, slot, depth, packet);
    send(packet, 1);
  endfunction

  function automatic void evict_slot(int slot, int expect_code = -1);
    packet_t packet;
    next_tile++;
    evict_packet(source, slot, {16'(source.range(0, 65535)), 16'(next_tile)}, packet);
    send(packet, expect_code);
  endfunction

  // Configuration packets, with noise in the fields that the command ignores
  function automatic void configure(logic [1:0] command, logic [3:0] register, logic [2:0] value, logic [23:0] depth,
                                    bit keep_register, bit keep_value, bit keep_depth);
    logic [3:0]  noise_register;
    logic [2:0]  noise_value;
    logic [23:0] noise_depth;
    packet_t     packet;
    noise_register = 4'(source.range(0, 15));
    noise_value = 3'(source.range(0, 7));
    noise_depth = source.depth();
    config_packet(source, command, keep_register ? register : noise_register, keep_value ? value : noise_value,
                  keep_depth ? depth : noise_depth, packet);
    send(packet);
  endfunction

  function automatic void read_register(int register);
    configure(2'd0, 4'(register), 3'd0, '0, 1'b1, 1'b0, 1'b0);
  endfunction

  // Read ERRORS with noise from the timing generator, which leaves the packet stream alone
  function automatic item_t errors_read();
    item_t item;
    item.idle = 1'b0;
    item.cycles = 0;
    item.expect_code = -1;
    config_packet(noise, 2'd0, 4'd9, 3'd0, '0, item.packet);
    return item;
  endfunction

  function automatic void set_enables(logic [2:0] value);
    configure(2'd1, 4'd0, value, '0, 1'b0, 1'b1, 1'b0);
  endfunction

  function automatic void set_clear_depth(logic [23:0] depth);
    configure(2'd2, 4'd0, 3'd0, depth, 1'b0, 1'b0, 1'b1);
  endfunction

  function automatic void clear_counters();
    configure(2'd3, 4'd0, 3'd0, '0, 1'b0, 1'b0, 1'b0);
  endfunction

  // Write a block of a plane at a random place
  function automatic void write_anywhere(int slot, plane_t plane, int on_plane_percent, int random_percent,
                                         int full_percent);
    int block;
    block = source.range(0, 7);
    write_triangle_block(slot, block, plane, on_plane_percent, random_percent, full_percent);
  endfunction

  function automatic void write_partial(int slot, plane_t plane);
    int         block;
    logic [7:0] mask;
    block = source.range(0, 7);
    mask = partial_mask(source);
    write_on_plane(slot, block, mask, plane);
  endfunction

  // Write one block of a triangle: on its plane, or off it
  function automatic void write_triangle_block(int slot, int block, plane_t plane, int on_plane_percent,
                                               int random_percent, int full_percent);
    logic [7:0]   mask;
    logic [191:0] depths;
    mask = 8'hFF;
    if (!source.chance(full_percent)) begin
      mask = partial_mask(source);
    end
    if (source.chance(on_plane_percent)) begin
      depths = block_on_plane(plane, block);
    end else if (source.chance(random_percent)) begin
      source.wide(depths);
    end else begin
      perturbed_block(source, plane, block, depths);
    end
    write_depths(slot, block, mask, depths, plane);
  endfunction

  // Fill a whole tile from one plane
  function automatic void fill_tile(int slot, plane_t plane);
    for (int block = 0; block < 8; block++) begin
      write_on_plane(slot, block, 8'hFF, plane);
    end
  endfunction

  // Send a packet that leaves one slot alone
  function automatic void other_packet(int avoid);
    int     slot;
    plane_t plane;
    slot = (avoid + source.range(1, 31)) % 32;
    case (source.range(0, 9))
      0: clear_slot(slot, source.depth());
      1: evict_slot(slot);
      2: read_register(source.range(0, 15));
      default: begin
        random_plane(source, plane);
        write_anywhere(slot, plane, 80, 50, 75);
      end
    endcase
  endfunction

  // Wait until every queued item has gone out
  task automatic wait_sent();
    while (items.size() > 0 || offering || idle_left > 0 || reset_left > 0 || reset_request > 0
           || follower_armed) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold reset for some edges, then offer the followers as it ends
  task automatic apply_reset(int cycles, int delay);
    follower_delay = delay;
    reset_request = cycles;
    while (reset_request > 0 || reset_left > 0 || follower_armed) begin
      @(posedge clk);
    end
  endtask

  // Hold reset, then read ERRORS in the first cycle that dw_ready is high
  task automatic reset_and_read(int cycles);
    followers.push_back(errors_read());
    reset_read_due = 1'b1;
    apply_reset(cycles, 0);
  endtask

  // Wait until every expected output has been seen
  task automatic drain(string stage);
    longint deadline;
    l2_ready_percent = 100;
    wait_sent();
    deadline = edge_count + 400;
    while ((expected_statuses.size() > 0 || expected_atoms.size() > 0) && edge_count < deadline) begin
      @(posedge clk);
    end
    if (expected_statuses.size() > 0) begin
      fail($sformatf("%s: %0d statuses never seen, first for packet %0d (%s): %s", stage, expected_statuses.size(),
                     expected_statuses[0].number, packet_text(expected_statuses[0].packet),
                     status_text(expected_statuses[0].status)));
    end
    if (expected_atoms.size() > 0) begin
      fail($sformatf("%s: %0d atoms or replies never seen, first for packet %0d (%s): %s", stage,
                     expected_atoms.size(), expected_atoms[0].number, packet_text(expected_atoms[0].packet),
                     atom_text(expected_atoms[0].atom)));
    end
  endtask

  // Evict every open tile, then read every register
  task automatic finish_test();
    drain("traffic");
    note("evicting open tiles");
    for (int slot = 0; slot < 32; slot++) begin
      if (shadow_open[slot] !== (model.code(slot) != 3'd0)) begin
        fail($sformatf("slot %0d open in the bench's copy %b, model code %0d", slot, shadow_open[slot],
                       model.code(slot)));
      end
      if (shadow_open[slot]) begin
        evict_slot(slot);
      end
    end
    drain("final evicts");
    note("reading every register");
    for (int register = 0; register < 16; register++) begin
      read_register(register);
    end
    drain("register reads");
    finish_run();
  endtask

  // Draw the triangles of one tile life: flat, two triangles, noisy or busy
  function automatic void new_tile_life(output plane_t planes [4], output int plane_count, output int off_plane_percent,
                                        output int random_percent);
    int kind;
    kind = source.range(0, 99);
    foreach (planes[k]) begin
      random_plane(source, planes[k]);
    end
    random_percent = 0;
    if (kind < 45) begin
      plane_count = 1;
      off_plane_percent = 0;
    end else if (kind < 65) begin
      plane_count = 2;
      off_plane_percent = 0;
    end else if (kind < 80) begin
      plane_count = 1;
      off_plane_percent = 100;
    end else begin
      plane_count = source.range(3, 4);
      off_plane_percent = 25;
      random_percent = 60;
    end
  endfunction

  // Sustained workload
  task automatic run_workload();
    int     budget [32];
    int     written [32];
    plane_t planes [32][4];
    int     plane_count [32];
    int     off_plane [32];
    int     random_share [32];
    int     slot;
    int     block;
    int     length;
    int     writes;
    int     target;
    int     choice;
    longint cycles;
    longint figure;

    target = 4096;
    l2_ready_percent = 100;

    // Start every slot part-way through its life, so evicts are spread from the start
    for (int s = 0; s < 32; s++) begin
      budget[s] = source.range(56, 72);
      written[s] = source.range(0, budget[s] - 1);
      new_tile_life(planes[s], plane_count[s], off_plane[s], random_share[s]);
    end
    note($sformatf("%0d writes, triangle-major, evict after about 64 writes of a tile", target));

    slot = source.range(0, 31);
    writes = 0;
    while (writes < target) begin
      slot = (slot + 32 + source.range(-2, 2)) % 32;
      choice = source.range(0, plane_count[slot] - 1);
      length = source.range(1, 8);
      block = source.range(0, 7);
      for (int k = 0; k < length && writes < target; k++) begin
        write_triangle_block(slot, (block + k) % 8, planes[slot][choice], 100 - off_plane[slot], random_share[slot],
                             75);
        writes++;
        written[slot]++;
        if (written[slot] >= budget[slot]) begin
          evict_slot(slot);
          if (source.chance(25)) begin
            clear_slot(slot, source.depth());
          end
          written[slot] = 0;
          budget[slot] = source.range(56, 72);
          new_tile_life(planes[slot], plane_count[slot], off_plane[slot], random_share[slot]);
          break;
        end
      end
    end
    wait_sent();

    // Lane throughput between the first and the last accepted write
    cycles = last_write_edge - first_write_edge + 1;
    figure = 8 * measured_writes * 1000 / cycles;
    $display("FIGURE lanes %0d", tamarack_zc_pkg::LANES);
    $display("FIGURE samples_per_kcycle %0d", figure);
    note($sformatf("%0d writes in %0d cycles, %0d samples per 1000 cycles against a floor of %0d", measured_writes,
                   cycles, figure, 95 * tamarack_zc_pkg::LANES * 10));
    if (figure * 100 < 95 * tamarack_zc_pkg::LANES * 1000) begin
      fail($sformatf("throughput %0d samples per 1000 cycles is below 95%% of %0d lanes", figure,
                     tamarack_zc_pkg::LANES));
    end
    finish_test();
  endtask

  // Same-tile hazards and the recent-plane window
  task automatic run_hazard();
    int     first;
    int     second;
    int     slot;
    int     distance;
    int     block;
    int     other_block;
    int     column;
    bit     twin;
    plane_t planes [4];
    plane_t plane;
    plane_t partner;

    // Back-to-back writes to one or two tiles
    note("back-to-back writes to one or two tiles");
    for (int round = 0; round < 12; round++) begin
      first = source.range(0, 31);
      second = (first + source.range(1, 31)) % 32;
      whole_plane(source, planes[0]);
      twin_plane(source, planes[0], planes[1]);
      pivot_plane(source, planes[0], source.range(0, 7), planes[2]);
      random_plane(source, planes[3]);
      if (source.chance(50)) begin
        clear_slot(first, source.depth());
      end
      for (int k = 0; k < 40; k++) begin
        slot = source.chance(50) ? first : second;
        if (round % 3 == 0) begin
          slot = first;
        end
        write_anywhere(slot, planes[source.range(0, 3)], 85, 50, 70);
      end
      evict_slot(first);
      evict_slot(second);
    end

    // Pairs of agreeing planes 1 to 8 packets apart
    note("agreeing planes across the recent-plane window");
    for (int round = 0; round < 64; round++) begin
      distance = source.range(1, 8);
      if (round % 4 != 0) begin
        distance = 6 + round % 2;
      end
      slot = source.range(0, 31);
      block = source.range(0, 7);
      other_block = (block + source.range(1, 7)) % 8;
      whole_plane(source, plane);
      twin = source.chance(50);
      column = sample_x(other_block, source.range(0, 3));
      if (twin) begin
        twin_plane(source, plane, partner);
      end else begin
        pivot_plane(source, plane, column, partner);
      end
      clear_slot(slot, source.depth());
      write_on_plane(slot, block, 8'hFF, plane);
      for (int k = 1; k < distance; k++) begin
        other_packet(slot);
      end

      // A twin reaches a slot only while the first plane is recent
      if (twin) begin
        write_on_plane(slot, other_block, 8'hFF, partner, distance <= 6 ? 3 : 2);
      end else begin
        write_on_plane(slot, other_block, 8'hFF, partner, 3);
      end

      // Fill the rest from the first plane, so the selectors leave in a plane atom
      for (int b = 0; b < 8; b++) begin
        if (b != block && b != other_block) begin
          write_on_plane(slot, b, 8'hFF, plane);
        end
      end
      evict_slot(slot, 4);
    end

    // Evict straight after writes, and reopen at once
    note("evicts between writes to the same slot");
    for (int round = 0; round < 24; round++) begin
      slot = source.range(0, 31);
      random_plane(source, plane);
      for (int k = 0; k < source.range(1, 6); k++) begin
        write_triangle_block(slot, source.range(0, 7), plane, 70, 50, 60);
      end
      evict_slot(slot);
      case (source.range(0, 3))
        0: clear_slot(slot, source.depth());
        1: evict_slot(slot, 7);
        default: write_triangle_block(slot, source.range(0, 7), plane, 70, 50, 60);
      endcase
      random_plane(source, plane);
      write_anywhere(slot, plane, 70, 50, 60);
      if (source.chance(50)) begin
        evict_slot(slot);
      end
    end

    // Clear open tiles and write them again at once
    note("clears of open tiles");
    for (int round = 0; round < 16; round++) begin
      slot = source.range(0, 31);
      whole_plane(source, plane);
      fill_tile(slot, plane);
      clear_slot(slot, source.depth());
      write_partial(slot, plane);
      write_anywhere(slot, plane, 100, 0, 100);
      if (source.chance(50)) begin
        evict_slot(slot);
      end
    end
    finish_test();
  endtask

  // One tile of a known shape in a cleared slot
  function automatic void shaped_tile(int slot, int shape, logic [2:0] value);
    plane_t       plane;
    plane_t       partner;
    logic [191:0] depths;
    inner_plane(source, plane);
    clear_slot(slot, source.depth());
    case (shape)

      // One plane over the whole tile
      0: begin
        fill_tile(slot, plane);
        evict_slot(slot, value[0] ? 4 : value[2] ? 5 : 6);
      end

      // Two planes a few steps apart, one per half
      1: begin
        partner = offset_plane(plane, source.range(5, 20));
        for (int block = 0; block < 8; block++) begin
          write_on_plane(slot, block, 8'hFF, block % 2 == 0 ? plane : partner);
        end
        evict_slot(slot, value[0] && value[1] ? 4 : value[2] ? 5 : 6);
      end

      // Two planes far apart, one per half
      2: begin
        partner = offset_plane(plane, source.range(3000, 6000));
        for (int block = 0; block < 8; block++) begin
          write_on_plane(slot, block, 8'hFF, block % 2 == 0 ? plane : partner);
        end
        evict_slot(slot, value[0] && value[1] ? 4 : 6);
      end

      // Every sample a step or three off its plane
      3: begin
        for (int block = 0; block < 8; block++) begin
          perturbed_block(source, plane, block, depths);
          write_depths(slot, block, 8'hFF, depths, plane);
        end
        evict_slot(slot, value[2] ? 5 : 6);
      end

      // Random depths
      4: begin
        for (int block = 0; block < 8; block++) begin
          source.wide(depths);
          write_depths(slot, block, 8'hFF, depths, plane);
        end
        evict_slot(slot, 6);
      end

      // Clear depth alone
      default: begin
        evict_slot(slot, value[0] ? 4 : value[2] ? 5 : 6);
      end
    endcase
  endfunction

  // Operations, commands and registers
  task automatic run_ops();
    int           slot;
    plane_t       plane;
    plane_t       partner;
    logic [191:0] depths;

    // Reset values
    note("reset values of every register");
    for (int register = 0; register < 16; register++) begin
      read_register(register);
    end

    // Each enable setting against each tile shape, with reads behind the evicts
    note("every enable setting against every tile shape");
    for (int value = 0; value < 8; value++) begin
      set_enables(3'(value));
      for (int shape = 0; shape < 6; shape++) begin
        shaped_tile(shape, shape, 3'(value));
        read_register(4 + shape % 4);
      end
      read_register(0);
    end
    set_enables(3'b111);

    // Write into empty slots at a changed CLEAR_DEPTH
    note("writes opening slots at a changed CLEAR_DEPTH");
    for (int round = 0; round < 6; round++) begin
      slot = 8 + round;
      set_clear_depth(source.depth());
      read_register(1);
      inner_plane(source, plane);
      write_partial(slot, plane);
      write_on_plane(slot, source.range(0, 7), 8'h00, plane);
      write_partial(slot, plane);
      evict_slot(slot);
      read_register(7);
    end
    set_clear_depth(24'hFFFFFF);

    // Three sources and a raw sample
    note("three sources, and raw samples among planes");
    inner_plane(source, plane);
    partner = offset_plane(plane, 40);
    clear_slot(16, source.depth());
    write_on_plane(16, 0, 8'hFF, plane, 2);
    write_on_plane(16, 5, 8'h0F, partner, 3);
    evict_slot(16);
    clear_slot(17, source.depth());
    fill_tile(17, plane);
    perturbed_block(source, plane, 3, depths);
    write_depths(17, 3, 8'h01, depths, plane);
    evict_slot(17, 5);

    // Empty slots, the error counter and the clear of an open tile
    note("evicts of empty slots and clears of open tiles");
    evict_slot(20, 7);
    evict_slot(20, 7);
    read_register(9);
    write_on_plane(21, 2, 8'hFF, plane);
    clear_slot(21, source.depth());
    evict_slot(21, 4);
    evict_slot(21, 7);

    // Counter clear and back-to-back configuration packets
    note("counter clear and back-to-back configuration packets");
    clear_counters();
    for (int register = 0; register < 16; register++) begin
      read_register(register);
    end
    shaped_tile(22, 0, 3'b111);
    clear_counters();
    read_register(4);
    read_register(7);
    set_enables(3'b010);
    set_enables(3'b111);

    // Depths one bit away from clamped and inner planes, through each compare path
    note("depths one bit away from clamped and inner planes");
    for (int kind = 0; kind < 3; kind++) begin
      for (int path = 0; path < 2; path++) begin
        case (kind)
          0: begin
            plane.z = 32'd0;
            plane.dx = -28'sd1048576;
            plane.dy = -28'sd1048576;
          end
          1: begin
            plane.z = 32'hFFFFFFFF;
            plane.dx = 28'sd1048576;
            plane.dy = 28'sd1048576;
          end
          default: inner_plane(source, plane);
        endcase
        slot = 24 + 2 * kind + path;
        clear_slot(slot, source.depth());
        if (path == 1) begin
          inner_plane(source, partner);
          write_on_plane(slot, 0, 8'hFF, partner);
        end
        write_on_plane(slot, 1, 8'hFF, plane);

        // Let the plane leave the recent-plane window, then compare against the stored copy
        for (int k = 0; k < 6; k++) begin
          other_packet(slot);
        end
        inner_plane(source, partner);
        for (int offset = 0; offset < 24; offset++) begin
          write_depths(slot, 2 + offset % 6, 8'hFF, one_bit_away(plane, 2 + offset % 6, offset), partner);
        end

        // The same depths against the plane as it comes in
        for (int offset = 0; offset < 24; offset += 3) begin
          send_write(slot, 1 + offset % 7, 8'hFF, one_bit_away(plane, 1 + offset % 7, offset), plane, 3);
        end
        evict_slot(slot);
      end
    end
    finish_test();
  endtask

  // Back-pressure on the l2 output
  task automatic run_backpressure();
    int     slot;
    int     register;
    int     value;
    int     taken;
    plane_t plane;
    item_t  follower;

    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: l2_ready_percent = 50;
        1: l2_ready_percent = 0;
        2: l2_ready_percent = 10;
        3: l2_ready_percent = 0;
        4: l2_ready_percent = 90;
        default: l2_ready_percent = 30;
      endcase
      note($sformatf("phase %0d, l2_ready high %0d%% of cycles", phase, l2_ready_percent));

      // Queue configuration packets back to back behind a held l2 output
      if (l2_ready_percent == 0) begin
        for (int k = 0; k < 8; k++) begin
          case (k % 4)
            0: read_register(8);
            1: read_register(source.range(0, 15));
            2: set_enables(3'b111);
            default: clear_counters();
          endcase
        end
      end
      for (int k = 0; k < 120; k++) begin
        slot = source.range(0, 15);
        random_plane(source, plane);
        case (source.range(0, 11))
          0, 1: evict_slot(slot);
          2: begin
            register = source.range(0, 15);
            read_register(source.chance(50) ? 8 : register);
          end
          3: begin
            if (source.chance(20)) begin
              clear_counters();
            end else begin
              value = source.range(0, 7);
              set_enables(source.chance(70) ? 3'b111 : 3'(value));
            end
          end
          4: clear_slot(slot, source.depth());
          default: write_triangle_block(slot, source.range(0, 7), plane, 75, 50, 70);
        endcase
      end

      // Hold l2_ready low for hundreds of cycles while the queue backs up
      if (l2_ready_percent == 0) begin
        wait_edges(300);
        note($sformatf("releasing l2_ready after 300 edges, %0d items still queued", items.size()));
        read_register(8);
        l2_ready_percent = 100;
      end
      wait_sent();
    end

    // Configuration packets back to back under a held l2 output, a reset while
    // the last one waits, and more of them from the first cycle after the reset
    drain("before the configuration stall");
    note("configuration packets back to back with l2_ready held low, then a reset");
    l2_ready_percent = 0;
    taken = packets_accepted;
    read_register(8);
    set_clear_depth(source.depth());
    read_register(1);
    clear_counters();
    wait_edges(200);
    note($sformatf("%0d of 4 configuration packets taken after 200 edges", packets_accepted - taken));
    for (int k = 0; k < 6; k++) begin
      follower.idle = 1'b0;
      follower.cycles = 0;
      follower.expect_code = -1;
      case (k % 3)
        0: config_packet(source, 2'd0, k == 0 ? 4'd8 : 4'd0, 3'd0, '0, follower.packet);
        1: config_packet(source, 2'd1, 4'd0, 3'(source.range(0, 7)), '0, follower.packet);
        default: config_packet(source, 2'd2, 4'd0, 3'd0, source.depth(), follower.packet);
      endcase
      followers.push_back(follower);
    end
    taken = packets_accepted;
    apply_reset(3, 1);
    wait_edges(200);
    note($sformatf("%0d of 6 configuration packets taken in 200 edges after the reset", packets_accepted - taken));
    l2_ready_percent = 100;
    wait_sent();
    set_enables(3'b111);
    finish_test();
  endtask

  // Queue a burst of mixed traffic with evicts of raw tiles
  function automatic void burst(int first_slot);
    plane_t       plane;
    logic [191:0] depths;
    for (int k = 0; k < 4; k++) begin
      random_plane(source, plane);
      for (int block = 0; block < 8; block++) begin
        source.wide(depths);
        write_depths(first_slot + k, block, 8'hFF, depths, plane);
      end
    end
    for (int k = 0; k < 4; k++) begin
      evict_slot(first_slot + k);
      read_register(source.range(0, 15));
      random_plane(source, plane);
      write_on_plane(first_slot + k, source.range(0, 7), 8'hFF, plane);
    end
  endfunction

  // Resets in mid-traffic
  task automatic run_reset();
    item_t       follower;
    plane_t      plane;
    logic [23:0] depth;

    // Every reset, the first included, ends with an evict of an empty slot
    evict_after_reset = 1'b1;

    // Cut off a tile on l2 for one cycle
    note("one-cycle reset while a tile leaves on l2");
    l2_ready_percent = 60;
    burst(0);
    while (mid_tile_atoms == 0) begin
      @(posedge clk);
    end
    apply_reset(1, 0);
    wait_edges(20);

    // Packets still in the pipeline
    note("several-cycle reset with packets in flight");
    l2_ready_percent = 100;
    burst(8);
    wait_edges(source.range(3, 9));
    apply_reset(4, 0);
    wait_sent();
    drain("after the second reset");

    // Packet offered in the first cycle after the reset ends
    note("reset with nothing offered, then a packet in the first cycle after it ends");
    burst(16);
    wait_edges(12);
    while (items.size() > 0 || offering || idle_left > 0) begin
      @(posedge clk);
    end
    whole_plane(source, plane);
    for (int block = 0; block < 8; block++) begin
      follower.idle = 1'b0;
      follower.cycles = 0;
      write_packet(source, 3, block, 8'hFF, block_on_plane(plane, block), plane, follower.packet);
      follower.expect_code = (block == 7) ? 1 : 2;
      followers.push_back(follower);
    end
    apply_reset(3, 1);
    evict_slot(3, 4);
    drain("after the third reset");

    // Reset while l2 is held back and an evict waits
    note("reset under back-pressure with evicts and configuration packets queued");
    l2_ready_percent = 0;
    burst(20);
    wait_edges(60);
    depth = source.depth();
    clear_packet(source, 7, depth, follower.packet);
    follower.expect_code = 1;
    followers.push_back(follower);
    apply_reset(2, 0);
    l2_ready_percent = 70;
    wait_sent();

    // Several short resets close together
    note("resets in quick succession");
    burst(24);
    wait_edges(5);
    apply_reset(1, 0);
    wait_edges(source.range(2, 6));
    apply_reset(2, 0);
    burst(4);
    wait_edges(15);
    apply_reset(1, 0);

    // One-cycle reset while l2_ready is held low and an evict's atom waits
    // for a full atom buffer: with every format disabled each evict leaves
    // as six raw atoms, so two evicts fill the atom buffer and its skid
    // buffer, the next atom waits in the evictor and the third evict waits
    // in S0 with dw_ready low.
    note("one-cycle reset while l2_ready is held low and an evict's atom waits for the atom buffer");
    drain("before the reset with an atom held");
    l2_ready_percent = 0;
    set_enables(3'b000);
    for (int slot = 0; slot < 3; slot++) begin
      random_plane(source, plane);
      write_on_plane(slot, 0, 8'hFF, plane);
    end
    for (int slot = 0; slot < 3; slot++) begin
      evict_slot(slot);
    end
    wait_sent();
    wait_edges(12);
    if (l2_valid !== 1'b1 || dw_ready !== 1'b0) begin
      fail($sformatf("reset with an atom held: l2_valid %b and dw_ready %b before the reset, not 1 and 0",
                     l2_valid, dw_ready));
    end
    apply_reset(1, 0);
    finish_test();
  endtask

  // Reopened slots and tiles that must leave as one plane atom
  task automatic run_reopen();
    int         slot;
    int         skipped;
    plane_t     plane;
    plane_t     partner;
    logic [7:0] mask;

    for (int round = 0; round < 16; round++) begin
      slot = source.range(0, 31);

      // Reopen by a write, then the same plane over the whole tile
      note($sformatf("round %0d, slot %0d", round, slot));
      random_plane(source, plane);
      fill_tile(slot, plane);
      evict_slot(slot);
      inner_plane(source, plane);
      write_on_plane(slot, 0, 8'hFF, plane, 2);
      for (int block = 1; block < 8; block++) begin
        write_on_plane(slot, block, 8'hFF, plane, block == 7 ? 1 : 2);
      end
      evict_slot(slot, 4);

      // Two triangles meeting inside every block
      inner_plane(source, partner);
      for (int block = 0; block < 8; block++) begin
        mask = 8'(source.range(0, 255));
        write_on_plane(slot, block, mask, plane);
        write_on_plane(slot, block, ~mask, partner);
      end
      evict_slot(slot, 4);

      // One triangle with one block left to the clear depth
      skipped = source.range(0, 7);
      clear_slot(slot, source.depth());
      for (int block = 0; block < 8; block++) begin
        if (block != skipped) begin
          write_on_plane(slot, block, 8'hFF, plane, 2);
        end
      end
      evict_slot(slot, 4);

      // Reopen straight after the evict
      write_on_plane(slot, skipped, 8'hFF, plane, 2);
      evict_slot(slot, 4);
    end
    finish_test();
  endtask

  // Fill a tile with depths that no plane matches, so it leaves as raw atoms
  function automatic void fill_raw(int slot);
    plane_t       plane;
    logic [191:0] depths;
    random_plane(source, plane);
    for (int block = 0; block < 8; block++) begin
      source.wide(depths);
      write_depths(slot, block, 8'hFF, depths, plane);
    end
  endfunction

  // Write one sample of a block off every plane, so it is stored raw
  function automatic void write_raw_sample(int slot, int block, int index, int expect_code);
    plane_t       plane;
    logic [191:0] depths;
    random_plane(source, plane);
    source.wide(depths);
    send_write(slot, block, 8'(1 << index), depths, plane, expect_code);
  endfunction

  // Packets that meet a blocked evict, a reopened slot or a tile's block masks
  task automatic run_directed();
    plane_t     plane;
    plane_t     partner;
    plane_t     fresh;
    int         slot;
    logic [7:0] mask;

    // Read ERRORS as the first reset ends
    items.push_back(errors_read());
    reset_read_due = 1'b1;

    // Queue writes and configuration packets straight behind evicts that
    // wait for l2_ready, so that the third evict cannot start
    note("writes and configuration packets behind evicts held by l2_ready");
    l2_ready_percent = 0;
    for (int k = 0; k < 3; k++) begin
      fill_raw(k);
    end
    wait_sent();
    for (int k = 0; k < 3; k++) begin
      evict_slot(k, 6);
      inner_plane(source, plane);
      write_on_plane(8 + k, 0, 8'hFF, plane, 2);
      read_register(2);
      write_on_plane(8 + k, 1, 8'hFF, plane, 2);
    end
    evict_slot(3, 7);
    write_on_plane(8, 2, 8'hFF, plane);
    wait_edges(300);
    note($sformatf("releasing l2_ready after 300 edges, %0d items still queued", items.size()));
    l2_ready_percent = 100;
    drain("blocked evicts");

    // A configuration packet behind an evict whose format is not chosen yet,
    // then a write, with l2_ready held low and then high
    for (int round = 0; round < 2; round++) begin
      l2_ready_percent = round == 0 ? 0 : 100;
      inner_plane(source, plane);
      fill_tile(4, plane);
      fill_raw(5);
      wait_sent();
      evict_slot(5, 6);
      evict_slot(4, 4);
      read_register(4);
      write_on_plane(12, 0, 8'hFF, plane);
      set_enables(3'b111);
      write_on_plane(12, 1, 8'hFF, plane);
      wait_edges(60);
      l2_ready_percent = 100;
      drain("configuration behind an evict");
    end

    // An evict's status against the write or clear that reopens its slot,
    // with no gap and with gaps of one to six cycles
    note("statuses of evicts and the packets that reopen their slots");
    for (int gap = 0; gap < 7; gap++) begin
      slot = 16 + gap % 4;
      inner_plane(source, plane);
      inner_plane(source, partner);
      fill_tile(slot, plane);
      evict_slot(slot, 4);
      pause(gap);
      write_on_plane(slot, gap % 8, 8'hFF, partner, 2);
      evict_slot(slot, 4);
      pause(gap);
      clear_slot(slot, source.depth());
      evict_slot(slot, 4);
      pause(gap);
      evict_slot(slot, 7);
      pause(gap);
      write_on_plane(slot, 7 - gap % 8, 8'hFF, plane, 2);
      evict_slot(slot, 4);
    end
    drain("reopened slots");

    // Evict a tile whose second selector word differs from the first, then
    // rewrite that word's blocks at once with a new plane
    note("second selector word of an evicted tile against a reopening write");
    for (int gap = 0; gap < 8; gap++) begin
      slot = 20 + gap % 4;
      inner_plane(source, plane);
      inner_plane(source, partner);
      inner_plane(source, fresh);
      for (int block = 0; block < 8; block++) begin
        write_on_plane(slot, block, 8'hFF, block < 4 ? plane : partner);
      end
      if (gap % 2 == 1) begin
        mask = partial_mask(source);
        write_on_plane(slot, 5, mask, plane);
      end

      // Let the writes land first in most rounds, so the evict takes the
      // selectors from its own reads and not from the writes ahead of it
      if (gap % 4 != 3) begin
        pause(8);
      end
      evict_slot(slot, 4);
      pause(gap / 2);
      for (int block = 4; block < 8; block++) begin
        write_on_plane(slot, block, gap % 2 == 1 ? 8'h3C : 8'hFF, fresh, 2);
      end
      evict_slot(slot);
    end
    drain("second selector word");

    // Two tiles whose selector word 0 is alike but whose raw samples differ
    // in word 1; rewriting block 0 must leave only the second one raw
    note("raw and clear samples outside the written block");
    inner_plane(source, plane);
    fill_tile(24, plane);
    fill_tile(25, plane);
    write_raw_sample(24, 0, 3, 3);
    write_raw_sample(25, 0, 3, 3);
    write_raw_sample(25, 4, 6, 3);
    write_on_plane(24, 0, 8'hFF, plane, 1);
    write_on_plane(25, 0, 8'hFF, plane, 3);
    write_on_plane(25, 4, 8'hFF, plane, 1);

    // Clear samples left only in partly written blocks
    inner_plane(source, plane);
    clear_slot(26, source.depth());
    clear_slot(27, source.depth());
    for (int block = 1; block < 8; block++) begin
      write_on_plane(26, block, 8'hFF, plane, 2);
      if (block != 4) begin
        write_on_plane(27, block, 8'hFF, plane, 2);
      end
    end
    write_on_plane(26, 0, 8'h0F, plane, 2);
    write_on_plane(27, 0, 8'h0F, plane, 2);
    write_on_plane(27, 4, 8'hF0, plane, 2);
    write_on_plane(26, 0, 8'hF0, plane, 1);
    write_on_plane(27, 0, 8'hF0, plane, 2);
    write_on_plane(27, 4, 8'h0F, plane, 1);

    // The same with another tile's write in between
    for (int round = 0; round < 4; round++) begin
      inner_plane(source, plane);
      fill_tile(28, plane);
      fill_tile(29, plane);
      write_raw_sample(28, round, 0, 3);
      write_raw_sample(29, round, 0, 3);
      write_raw_sample(29, round + 4, 7, 3);
      write_anywhere(30, plane, 50, 50, 50);
      write_on_plane(29, round, 8'hFF, plane, 3);
      write_on_plane(28, round, 8'hFF, plane, 1);
      write_on_plane(29, round + 4, 8'hFF, plane, 1);
      evict_slot(28, 4);
      evict_slot(29, 4);
    end

    // Evicts of empty slots behind held atoms: the first right behind the
    // evict that empties its slot, the second behind an evict that cannot
    // hand its atoms over yet. The read of ERRORS waits for every atom.
    note("evicts of empty slots with l2_ready held low, and ERRORS behind them");
    drain("before the empty evicts");
    l2_ready_percent = 0;
    fill_raw(13);
    fill_raw(15);
    wait_sent();
    evict_slot(13, 6);
    evict_slot(13, 7);
    evict_slot(15, 6);
    evict_slot(14, 7);
    read_register(9);
    wait_edges(100);
    note($sformatf("releasing l2_ready after 100 edges, %0d items still queued", items.size()));
    l2_ready_percent = 100;
    drain("empty evicts behind held atoms");

    // Two evicts of one slot, taken two to four edges apart
    note("evicts of slots that an evict has just emptied");
    for (int gap = 0; gap < 4; gap++) begin
      slot = 13 + gap % 3;
      inner_plane(source, plane);
      clear_slot(slot, source.depth());
      fill_tile(slot, plane);
      evict_slot(slot, 4);
      pause(gap);
      evict_slot(slot, 7);
      read_register(9);
    end

    // Read every other register between evicts of empty slots and two reads
    // of ERRORS, so that a clear on the wrong read shows in the first of them
    note("evicts of empty slots, reads of the other registers, then ERRORS twice");
    drain("before the clearing reads");
    for (int k = 0; k < 4; k++) begin
      evict_slot(4 + k);
      evict_slot(4 + k, 7);
    end
    for (int register = 0; register < 16; register++) begin
      if (register != 9) begin
        read_register(register);
      end
    end
    read_register(9);
    read_register(9);

    // Read ERRORS straight behind an evict of an empty slot, with the evictor idle
    note("reads of ERRORS straight behind evicts of empty slots");
    for (int round = 0; round < 3; round++) begin
      pause(12);
      evict_slot(4 + round, 7);
      read_register(9);
    end
    read_register(9);
    drain("reads behind empty evicts");

    // Hold the reply of a read of ERRORS on l2, with a second read behind it,
    // then again with an evict of an empty slot between the two
    note("reads of ERRORS behind a reply held by l2_ready");
    for (int round = 0; round < 2; round++) begin
      evict_slot(5, 7);
      evict_slot(6, 7);
      drain("before the held reply");
      l2_ready_percent = 0;
      read_register(9);
      if (round == 1) begin
        evict_slot(7, 7);
      end
      read_register(9);
      wait_edges(60);
      note($sformatf("releasing l2_ready after 60 edges, %0d items still queued", items.size()));
      l2_ready_percent = 100;
      drain("held reply");
    end

    // Reset with ERRORS counting, then read it as the reset ends
    note("reset with ERRORS nonzero, then a read of ERRORS as dw_ready rises");
    evict_slot(4, 7);
    drain("before the reset");
    reset_and_read(2);
    drain("read after the reset");
    finish_test();
  endtask

  // Random mixes
  task automatic run_random();
    int     slot;
    int     refresh;
    plane_t plane;
    int     resets_left;
    plane_t pool [6];

    resets_left = source.range(1, 2);
    foreach (pool[k]) begin
      random_plane(source, pool[k]);
    end
    for (int stretch = 0; stretch < 12; stretch++) begin
      l2_ready_percent = source.range(5, 100);
      if (source.chance(30)) begin
        l2_ready_percent = 100;
      end
      note($sformatf("stretch %0d, l2_ready high %0d%% of cycles", stretch, l2_ready_percent));
      for (int k = 0; k < 120; k++) begin
        slot = source.range(0, 31);
        if (source.chance(60)) begin
          slot = slot % 6;
        end
        if (source.chance(10)) begin
          refresh = source.range(0, 5);
          if (source.chance(50)) begin
            random_plane(source, pool[refresh]);
          end else begin
            whole_plane(source, plane);
            twin_plane(source, plane, pool[refresh]);
          end
        end
        case (source.range(0, 19))
          0, 1: evict_slot(slot);
          2: clear_slot(slot, source.depth());
          3: read_register(source.range(0, 15));
          4: begin
            case (source.range(0, 3))
              0: set_enables(3'(source.range(0, 7)));
              1: set_clear_depth(source.depth());
              2: clear_counters();
              default: set_enables(3'b111);
            endcase
          end
          5: pause(source.range(1, 6));
          default: write_anywhere(slot, pool[source.range(0, 5)], 80, 50, 70);
        endcase
      end
      if (source.chance(20) && resets_left > 0) begin
        resets_left--;
        wait_edges(source.range(10, 80));
        note("reset");
        apply_reset(source.range(1, 4), 0);
      end
      wait_sent();
    end
    finish_test();
  endtask

  // Run the chosen test
  initial begin
    if ($value$plusargs("test=%s", test_name) == 0) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed) == 0) begin
      seed = 1;
    end
    source = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name[0]));
    noise = new(longint'(seed) + 77);
    model = new();
    latest_clear = null;
    waiting_evict = null;
    waiting_config = null;
    foreach (packets_by_op[k]) begin
      packets_by_op[k] = 0;
    end
    foreach (codes_seen[k]) begin
      codes_seen[k] = 0;
    end
    foreach (shadow_open[k]) begin
      shadow_open[k] = 1'b0;
    end
    note($sformatf("seed %0d, clock period %0.3f ns, %0d lanes", seed, period_ns, tamarack_zc_pkg::LANES));

    // Allow about twice the edges seen with eight lanes, and twice that again with four
    case (test_name)
      "workload": begin
        watchdog_edges = 10000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_workload();
      end
      "hazard": begin
        watchdog_edges = 6000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_hazard();
      end
      "ops": begin
        watchdog_edges = 4000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_ops();
      end
      "backpressure": begin
        watchdog_edges = 8000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_backpressure();
      end
      "reset": begin
        watchdog_edges = 2000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_reset();
      end
      "reopen": begin
        watchdog_edges = 2500 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_reopen();
      end
      "directed": begin
        watchdog_edges = 4000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_directed();
      end
      "random": begin
        watchdog_edges = 12000 * 8 / longint'(tamarack_zc_pkg::LANES);
        run_random();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
