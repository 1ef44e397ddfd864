// Tamarack-ZC reference model

package tamarack_zc_model_pkg;

  import tamarack_zc_pkg::*;

  typedef struct packed {
    logic [1:0]   op;
    logic [4:0]   slot;
    logic [2:0]   block;
    logic [7:0]   mask;
    logic [191:0] depth;
    logic [31:0]  z;
    logic [27:0]  dx;
    logic [27:0]  dy;
  } packet_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [2:0] code;
  } status_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  tile;
    logic [2:0]   atom;
    logic         last;
    logic         reply;
  } atom_t;

  // tile formats
  localparam int TILE_SAMPLES = 64;
  localparam int TILE_WIDTH = 8;
  localparam int DEPTH_LIMIT = 16777215;
  localparam int RESIDUAL_BITS = 7;
  localparam int RESIDUAL_MIN = -64;
  localparam int RESIDUAL_MAX = 63;
  localparam logic [2:0] HEADER_PLANE = 3'd4;
  localparam logic [2:0] HEADER_DIFFERENTIAL = 3'd5;
  localparam int PLANE_ATOMS = 1;
  localparam int DIFFERENTIAL_ATOMS = 2;
  localparam int RAW_ATOMS = 6;
  localparam int REGISTER_COUNT = 10;

  // Kept here rather than taken from the RTL package, so that the model also
  // builds against the RTL of release 1.1, whose package lacks it.
  localparam logic [2:0] STATUS_EMPTY_EVICT = 3'd7;

  typedef bit [PLANE_BITS-1:0] plane_t;
  typedef bit [DEPTH_BITS-1:0] depth_t;

  // one packet of the recent-plane window
  typedef struct packed {
    bit       filled;
    bit [4:0] slot;
    bit       plane_slot;
    plane_t   plane;
  } recent_fill_t;

  function automatic int sample_index(int block, int sample);
    int x = 4 * (block % 2) + sample % 4;
    int y = 2 * (block / 2) + sample / 4;

    return y * TILE_WIDTH + x;
  endfunction

  // Evaluate in 64 bits, which hold every 36-bit sum exactly.
  function automatic int plane_depth(plane_t plane, int x, int y);
    longint z = longint'(plane[31:0]);
    longint dx = longint'($signed(plane[59:32]));
    longint dy = longint'($signed(plane[87:60]));
    longint value;
    longint rounded;

    value = z + dx * x + dy * y;
    rounded = (value + 128) >>> 8;
    if (rounded < 0) return 0;
    if (rounded > longint'(DEPTH_LIMIT)) return DEPTH_LIMIT;
    return int'(rounded);
  endfunction

  function automatic bit has_residual(int index);
    return index != 0 && index != 1 && index != TILE_WIDTH;
  endfunction

  function automatic int predict(int depths[TILE_SAMPLES], int index);
    int x = index % TILE_WIDTH;
    int y = index / TILE_WIDTH;

    if (y == 0) return 2 * depths[index - 1] - depths[index - 2];
    if (x == 0) return 2 * depths[index - TILE_WIDTH] - depths[index - 2 * TILE_WIDTH];
    return depths[index - 1] + depths[index - TILE_WIDTH] - depths[index - TILE_WIDTH - 1];
  endfunction

  function automatic void decode_tile(atom_t atoms[$], output logic [23:0] depths[64]);
    logic [ATOM_BITS-1:0] data;
    logic [2*ATOM_BITS-1:0] pair;
    logic [RAW_ATOMS*ATOM_BITS-1:0] word;
    logic [PLANE_BITS-1:0] plane;
    int rebuilt[TILE_SAMPLES];
    int k;

    for (int i = 0; i < TILE_SAMPLES; i++) depths[i] = 'x;

    case (atoms.size())
      PLANE_ATOMS: begin
        data = atoms[0].data;
        if (data[2:0] !== HEADER_PLANE) begin
          $error("plane atom has header %0d", data[2:0]);
          return;
        end

        // evaluate each sample's plane
        for (int i = 0; i < TILE_SAMPLES; i++) begin
          plane = data[180 + i] ? data[179:92] : data[91:4];
          if (!$isunknown({data[180 + i], plane}))
            depths[i] = DEPTH_BITS'(plane_depth(plane, i % TILE_WIDTH, i / TILE_WIDTH));
        end
      end

      DIFFERENTIAL_ATOMS: begin
        pair = {atoms[1].data, atoms[0].data};
        if (pair[2:0] !== HEADER_DIFFERENTIAL) begin
          $error("differential atoms have header %0d", pair[2:0]);
          return;
        end

        // Leave the whole tile unknown on any unknown bit, because every sample builds on the anchor.
        if ($isunknown(pair[503:0])) return;

        // rebuild in index order
        rebuilt[0] = int'(pair[26:3]);
        rebuilt[1] = rebuilt[0] + int'($signed(pair[51:27]));
        rebuilt[TILE_WIDTH] = rebuilt[0] + int'($signed(pair[76:52]));
        k = 0;
        for (int i = 2; i < TILE_SAMPLES; i++) begin
          if (!has_residual(i)) continue;
          rebuilt[i] = predict(rebuilt, i) + int'($signed(pair[77 + RESIDUAL_BITS * k +: RESIDUAL_BITS]));
          k++;
        end

        for (int i = 0; i < TILE_SAMPLES; i++) depths[i] = DEPTH_BITS'(rebuilt[i]);
      end

      RAW_ATOMS: begin
        for (int j = 0; j < RAW_ATOMS; j++) word[ATOM_BITS * j +: ATOM_BITS] = atoms[j].data;
        for (int i = 0; i < TILE_SAMPLES; i++) depths[i] = word[DEPTH_BITS * i +: DEPTH_BITS];
      end

      default: $error("a tile has %0d atoms", atoms.size());
    endcase
  endfunction

  class tamarack_zc_model;

    // Statistics survive reset() so that a report covers the whole run.
    int writes;
    int clears;
    int evicts;
    int configurations;
    int evicts_empty;
    int evicts_plane;
    int evicts_two_sources;
    int evicts_differential;
    int evicts_raw;
    int opening_writes;
    int plane_fills;
    int raw_samples;
    int recent_matches;
    int recent_refusals;

    protected bit [31:0] registers[REGISTER_COUNT];

    // tile state
    protected bit         open[SLOTS];
    protected depth_t     clear_depths[SLOTS];
    protected plane_t     planes[SLOTS][2];
    protected bit [1:0]   selectors[SLOTS][TILE_SAMPLES];
    protected depth_t     depths[SLOTS][TILE_SAMPLES];

    // last RECENT_WINDOW packets, oldest first
    protected recent_fill_t history[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < REGISTER_COUNT; i++) registers[i] = '0;
      registers[REGISTER_ENABLES] = 32'(ENABLES_RESET);
      registers[REGISTER_CLEAR_DEPTH] = 32'(CLEAR_DEPTH_RESET);
      for (int slot = 0; slot < SLOTS; slot++) open[slot] = 0;
      history.delete();
    endfunction

    function void apply(packet_t packet, ref status_t statuses[$], ref atom_t atoms[$], output bit stall_read);
      recent_fill_t fill = '0;

      stall_read = 0;
      check_known(packet);

      case (packet.op)
        OP_WRITE: write(packet, fill, statuses);
        OP_CLEAR: clear(packet, statuses);
        OP_EVICT: evict(packet, statuses, atoms);
        default: configure(packet, atoms, stall_read);
      endcase

      // slide the window
      history.push_back(fill);
      if (history.size() > RECENT_WINDOW) void'(history.pop_front());
    endfunction

    function logic [2:0] code(int slot);
      bit used[4];
      int sources;

      if (slot < 0 || slot >= SLOTS || !open[slot]) return STATUS_EMPTY;

      // tally the selectors
      for (int s = 0; s < 4; s++) used[s] = 0;
      for (int i = 0; i < TILE_SAMPLES; i++) used[selectors[slot][i]] = 1;
      sources = int'(used[SELECT_CLEAR]) + int'(used[SELECT_SLOT0]) + int'(used[SELECT_SLOT1]);

      if (used[SELECT_RAW] || sources == 3) return STATUS_OPEN;
      return sources == 1 ? STATUS_ONE_SOURCE : STATUS_TWO_SOURCES;
    endfunction

    function int counter(int index);
      if (index < 0 || index >= REGISTER_COUNT || index == int'(REGISTER_STALLS)) return 0;
      return int'(registers[index]);
    endfunction

    protected function void count(logic [3:0] index, int amount = 1);
      registers[index] += 32'(amount);
    endfunction

    protected function void open_tile(int slot, depth_t clear_depth);
      open[slot] = 1;
      clear_depths[slot] = clear_depth;
      planes[slot][0] = '0;
      planes[slot][1] = '0;
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        selectors[slot][i] = SELECT_CLEAR;
        depths[slot][i] = clear_depth;
      end
    endfunction

    protected function bit plane_slot_used(int slot, int plane_slot);
      for (int i = 0; i < TILE_SAMPLES; i++)
        if (selectors[slot][i] == 2'(plane_slot)) return 1;
      return 0;
    endfunction

    protected function void write(packet_t packet, output recent_fill_t fill, ref status_t statuses[$]);
      int slot = int'(packet.slot);
      int block = int'(packet.block);
      plane_t incoming = {packet.dy, packet.dx, packet.z};
      bit held[2];
      bit recent[2];
      bit waiting[SAMPLES];
      bit any_waiting = 0;
      bit [1:0] chosen[SAMPLES];
      int index;
      int sample;
      bit incoming_match;
      bit stored_match;
      bit match;
      int free_slot = -1;

      fill = '0;
      writes++;
      count(REGISTER_WRITES);

      // Open an empty slot at CLEAR_DEPTH. An unwritten block still holds the clear depth and clear
      // selectors from opening, so a first write to a block needs no fill.
      if (!open[slot]) begin
        open_tile(slot, registers[REGISTER_CLEAR_DEPTH][DEPTH_BITS-1:0]);
        opening_writes++;
      end

      // Mark the plane slots filled inside the window. A fill from before a clear or evict of this slot
      // cannot mislead, because the plane slot is then free or was filled again by a later packet.
      for (int p = 0; p < 2; p++) begin
        held[p] = plane_slot_used(slot, p);
        recent[p] = 0;
        foreach (history[h])
          if (history[h].filled && history[h].slot == 5'(slot) && history[h].plane_slot == 1'(p))
            recent[p] = 1;
      end

      // match covered samples, stored planes first
      for (int i = 0; i < SAMPLES; i++) begin
        chosen[i] = SELECT_RAW;
        waiting[i] = 0;
        if (!packet.mask[i]) continue;

        index = sample_index(block, i);
        sample = int'(packet.depth[DEPTH_BITS * i +: DEPTH_BITS]);
        incoming_match = plane_depth(incoming, index % TILE_WIDTH, index / TILE_WIDTH) == sample;

        for (int p = 0; p < 2; p++) begin
          if (!held[p]) continue;
          stored_match = plane_depth(planes[slot][p], index % TILE_WIDTH, index / TILE_WIDTH) == sample;
          if (recent[p]) begin
            match = incoming == planes[slot][p] && incoming_match;
            if (match) recent_matches++;
            else if (stored_match) recent_refusals++;
          end else begin
            match = stored_match;
          end
          if (match) begin
            chosen[i] = 2'(p);
            break;
          end
        end

        waiting[i] = chosen[i] == SELECT_RAW && incoming_match;
        any_waiting |= waiting[i];
      end

      // store covered samples, waiting ones as raw for now
      for (int i = 0; i < SAMPLES; i++) begin
        if (!packet.mask[i]) continue;
        index = sample_index(block, i);
        selectors[slot][index] = chosen[i];
        depths[slot][index] = packet.depth[DEPTH_BITS * i +: DEPTH_BITS];
      end

      // give the incoming plane a free slot
      if (any_waiting) begin
        if (!plane_slot_used(slot, 0)) free_slot = 0;
        else if (!plane_slot_used(slot, 1)) free_slot = 1;
      end
      if (free_slot >= 0) begin
        planes[slot][free_slot] = incoming;
        for (int i = 0; i < SAMPLES; i++)
          if (waiting[i]) selectors[slot][sample_index(block, i)] = 2'(free_slot);
        fill = '{filled: 1, slot: 5'(slot), plane_slot: 1'(free_slot), plane: incoming};
        plane_fills++;
      end

      // count covered samples by outcome
      for (int i = 0; i < SAMPLES; i++) begin
        if (!packet.mask[i]) continue;
        if (selectors[slot][sample_index(block, i)] == SELECT_RAW) raw_samples++;
        else count(REGISTER_PLANE_SAMPLES);
      end

      statuses.push_back('{slot: packet.slot, code: code(slot)});
    endfunction

    protected function void clear(packet_t packet, ref status_t statuses[$]);
      int slot = int'(packet.slot);

      clears++;
      open_tile(slot, packet.depth[DEPTH_BITS-1:0]);
      statuses.push_back('{slot: packet.slot, code: code(slot)});
    endfunction

    protected function void evict(packet_t packet, ref status_t statuses[$], ref atom_t atoms[$]);
      int slot = int'(packet.slot);
      logic [2:0] format;
      atom_t tile_atoms[$];

      evicts++;

      // refuse an empty slot
      if (!open[slot]) begin
        evicts_empty++;
        count(REGISTER_ERRORS);
        statuses.push_back('{slot: packet.slot, code: STATUS_EMPTY_EVICT});
        return;
      end

      format = choose_format(slot);
      pack(slot, format, packet.depth[31:0], tile_atoms);
      check_round_trip(slot, tile_atoms);

      // count the format
      case (format)
        STATUS_PLANE: begin
          evicts_plane++;
          if (code(slot) == STATUS_TWO_SOURCES) evicts_two_sources++;
          count(REGISTER_EVICT_PLANE);
        end
        STATUS_DIFFERENTIAL: begin
          evicts_differential++;
          count(REGISTER_EVICT_DIFFERENTIAL);
        end
        default: begin
          evicts_raw++;
          count(REGISTER_EVICT_RAW);
        end
      endcase
      count(REGISTER_ATOMS, tile_atoms.size());

      open[slot] = 0;
      statuses.push_back('{slot: packet.slot, code: format});
      foreach (tile_atoms[j]) atoms.push_back(tile_atoms[j]);
    endfunction

    protected function logic [2:0] choose_format(int slot);
      logic [2:0] state = code(slot);
      bit [2:0] enables = registers[REGISTER_ENABLES][2:0];

      if (enables[0] && (state == STATUS_ONE_SOURCE || (state == STATUS_TWO_SOURCES && enables[1])))
        return STATUS_PLANE;
      if (enables[2] && residuals_fit(slot)) return STATUS_DIFFERENTIAL;
      return STATUS_RAW;
    endfunction

    protected function void tile_depths(int slot, output int values[TILE_SAMPLES]);
      for (int i = 0; i < TILE_SAMPLES; i++) values[i] = int'(depths[slot][i]);
    endfunction

    protected function bit residuals_fit(int slot);
      int values[TILE_SAMPLES];
      int residual;

      tile_depths(slot, values);
      for (int i = 2; i < TILE_SAMPLES; i++) begin
        if (!has_residual(i)) continue;
        residual = values[i] - predict(values, i);
        if (residual < RESIDUAL_MIN || residual > RESIDUAL_MAX) return 0;
      end
      return 1;
    endfunction

    // Kept virtual so that a testbench can damage atoms and see the round-trip check fire.
    protected virtual function void pack(int slot, logic [2:0] format, logic [31:0] tile_address,
                                         ref atom_t tile_atoms[$]);
      logic [RAW_ATOMS*ATOM_BITS-1:0] word = '0;
      int atom_count;
      int values[TILE_SAMPLES];
      plane_t sources[$];
      int position[4];
      bit has_clear = 0;
      int k = 0;

      case (format)
        STATUS_PLANE: begin
          atom_count = PLANE_ATOMS;

          // list the sources as clear, slot 0, slot 1
          for (int s = 0; s < 4; s++) position[s] = 0;
          for (int i = 0; i < TILE_SAMPLES; i++) has_clear |= selectors[slot][i] == SELECT_CLEAR;
          if (has_clear) begin
            position[SELECT_CLEAR] = sources.size();
            sources.push_back({56'd0, clear_depths[slot], 8'd0});
          end
          for (int p = 0; p < 2; p++) begin
            if (plane_slot_used(slot, p)) begin
              position[p] = sources.size();
              sources.push_back(planes[slot][p]);
            end
          end

          word[2:0] = HEADER_PLANE;
          word[3] = sources.size() == 2;
          word[91:4] = sources[0];
          if (sources.size() == 2) word[179:92] = sources[1];
          for (int i = 0; i < TILE_SAMPLES; i++) word[180 + i] = position[selectors[slot][i]] == 1;
        end

        STATUS_DIFFERENTIAL: begin
          atom_count = DIFFERENTIAL_ATOMS;
          tile_depths(slot, values);

          word[2:0] = HEADER_DIFFERENTIAL;
          word[26:3] = DEPTH_BITS'(values[0]);
          word[51:27] = 25'(values[1] - values[0]);
          word[76:52] = 25'(values[TILE_WIDTH] - values[0]);
          for (int i = 2; i < TILE_SAMPLES; i++) begin
            if (!has_residual(i)) continue;
            word[77 + RESIDUAL_BITS * k +: RESIDUAL_BITS] = RESIDUAL_BITS'(values[i] - predict(values, i));
            k++;
          end
        end

        default: begin
          atom_count = RAW_ATOMS;
          for (int i = 0; i < TILE_SAMPLES; i++) word[DEPTH_BITS * i +: DEPTH_BITS] = depths[slot][i];
        end
      endcase

      // split the word into atoms
      for (int j = 0; j < atom_count; j++)
        tile_atoms.push_back('{data: word[ATOM_BITS * j +: ATOM_BITS], tile: tile_address, atom: 3'(j),
                               last: j == atom_count - 1, reply: 0});
    endfunction

    protected function void check_round_trip(int slot, atom_t tile_atoms[$]);
      logic [23:0] decoded[64];
      int first = -1;
      int wrong = 0;

      decode_tile(tile_atoms, decoded);
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        if (decoded[i] !== depths[slot][i]) begin
          if (first < 0) first = i;
          wrong++;
        end
      end

      // report the first sample that differs
      if (wrong != 0)
        $error("slot %0d sample %0d leaves as %h but decodes to %h (%0d samples differ)", slot, first,
               depths[slot][first], decoded[first], wrong);
    endfunction

    protected function void configure(packet_t packet, ref atom_t atoms[$], output bit stall_read);
      logic [3:0] index = packet.depth[7:4];
      bit [31:0] value;

      configurations++;
      stall_read = 0;

      case (packet.depth[1:0])
        COMMAND_READ: begin
          stall_read = index == REGISTER_STALLS;
          value = 32'(counter(int'(index)));
          if (index == REGISTER_ERRORS) registers[REGISTER_ERRORS] = '0;
        end
        COMMAND_ENABLES: begin
          registers[REGISTER_ENABLES] = 32'(packet.depth[10:8]);
          value = registers[REGISTER_ENABLES];
        end
        COMMAND_CLEAR_DEPTH: begin
          registers[REGISTER_CLEAR_DEPTH] = 32'(packet.depth[47:24]);
          value = registers[REGISTER_CLEAR_DEPTH];
        end
        default: begin
          for (int i = int'(REGISTER_WRITES); i <= int'(REGISTER_ERRORS); i++) registers[i] = '0;
          value = '0;
        end
      endcase

      atoms.push_back('{data: {224'd0, value}, tile: '0, atom: '0, last: 1, reply: 1});
    endfunction

    // Check only the fields that the operation reads, because a testbench may drive the rest unknown.
    protected function void check_known(packet_t packet);
      bit unknown = $isunknown(packet.op) || (packet.op != OP_CONFIG && $isunknown(packet.slot));

      if (!unknown) begin
        case (packet.op)
          OP_WRITE: begin
            unknown = $isunknown({packet.block, packet.mask});
            if (!unknown && packet.mask != '0) begin
              unknown = $isunknown({packet.z, packet.dx, packet.dy});
              for (int i = 0; i < SAMPLES; i++)
                if (packet.mask[i] && $isunknown(packet.depth[DEPTH_BITS * i +: DEPTH_BITS])) unknown = 1;
            end
          end
          OP_CLEAR: unknown = $isunknown(packet.depth[DEPTH_BITS-1:0]);
          OP_EVICT: unknown = $isunknown(packet.depth[31:0]);
          default: begin
            unknown = $isunknown(packet.depth[1:0]);
            if (!unknown) begin
              case (packet.depth[1:0])
                COMMAND_READ: unknown = $isunknown(packet.depth[7:4]);
                COMMAND_ENABLES: unknown = $isunknown(packet.depth[10:8]);
                COMMAND_CLEAR_DEPTH: unknown = $isunknown(packet.depth[47:24]);
                default: unknown = 0;
              endcase
            end
          end
        endcase
      end

      if (unknown) $error("packet %h has unknown bits in the fields it uses", packet);
    endfunction

  endclass

endpackage
