// Tamarack-ZC testbench package

package tamarack_zc_tb_pkg;

  import tamarack_zc_model_pkg::packet_t;
  import tamarack_zc_model_pkg::status_t;
  import tamarack_zc_model_pkg::atom_t;

  // Plane coefficients in atom order
  typedef struct packed {
    logic [27:0] dy;
    logic [27:0] dx;
    logic [31:0] z;
  } plane_t;

  // Stimulus item, a packet or idle cycles on the input
  typedef struct {
    bit      idle;
    int      cycles;
    packet_t packet;
    int      expect_code;
  } item_t;

  // Seeded generator, so that every simulator sees the same stimulus. Every generator that draws and yields
  // more than 64 bits hands its value back through an output argument, because Verilator 5.046 also runs
  // such calls in branches that are not taken, which would move the draws out of step with other simulators.
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = (64'(seed) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (4) void'(next());
    endfunction

    // Step xorshift64*
    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(longint'(high) - longint'(low) + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function logic [23:0] depth();
      bit [63:0] value;
      value = next();
      return value[63:40];
    endfunction

    function void wide(output logic [191:0] value);
      value[63:0] = next();
      value[127:64] = next();
      value[191:128] = next();
    endfunction
  endclass

  // Locate samples within a tile
  function automatic int sample_x(int block, int index);
    return 4 * (block % 2) + index % 4;
  endfunction

  function automatic int sample_y(int block, int index);
    return 2 * (block / 2) + index / 4;
  endfunction

  function automatic int tile_index(int block, int index);
    return sample_y(block, index) * 8 + sample_x(block, index);
  endfunction

  // Evaluate a plane at a tile sample
  function automatic logic [23:0] plane_depth(plane_t plane, int x, int y);
    longint value;
    longint rounded;
    value = longint'(plane.z) + longint'($signed(plane.dx)) * x + longint'($signed(plane.dy)) * y;
    rounded = (value + 128) >>> 8;
    if (rounded < 0) begin
      return 24'd0;
    end
    if (rounded > 64'sd16777215) begin
      return 24'hFFFFFF;
    end
    return rounded[23:0];
  endfunction

  function automatic logic [191:0] block_on_plane(plane_t plane, int block);
    logic [191:0] depths;
    for (int i = 0; i < 8; i++) begin
      depths[24*i +: 24] = plane_depth(plane, sample_x(block, i), sample_y(block, i));
    end
    return depths;
  endfunction

  // Check that every differential residual lies in -64 to 63
  function automatic bit residuals_fit(logic [23:0] depths [64]);
    longint predicted;
    longint residual;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        if (y == 0 && x < 2 || x == 0 && y < 2) begin
          continue;
        end
        if (y == 0) begin
          predicted = 2 * longint'(depths[x - 1]) - longint'(depths[x - 2]);
        end else if (x == 0) begin
          predicted = 2 * longint'(depths[(y - 1) * 8]) - longint'(depths[(y - 2) * 8]);
        end else begin
          predicted = longint'(depths[y * 8 + x - 1]) + longint'(depths[(y - 1) * 8 + x])
                    - longint'(depths[(y - 1) * 8 + x - 1]);
        end
        residual = longint'(depths[y * 8 + x]) - predicted;
        if (residual < -64 || residual > 63) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Fill a packet with noise, so that every ignored field carries some
  function automatic void noise_packet(random_source source, output packet_t packet);
    packet.op = 2'(source.range(0, 3));
    packet.slot = 5'(source.range(0, 31));
    packet.block = 3'(source.range(0, 7));
    packet.mask = 8'(source.range(0, 255));
    source.wide(packet.depth);
    packet.z = source.word();
    packet.dx = 28'(source.word());
    packet.dy = 28'(source.word());
  endfunction

  // Build a write, with noise on the uncovered samples
  function automatic void write_packet(random_source source, int slot, int block, logic [7:0] mask,
                                       logic [191:0] depths, plane_t plane, output packet_t packet);
    noise_packet(source, packet);
    packet.op = 2'd0;
    packet.slot = 5'(slot);
    packet.block = 3'(block);
    packet.mask = mask;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        packet.depth[24*i +: 24] = depths[24*i +: 24];
      end
    end
    packet.z = plane.z;
    packet.dx = plane.dx;
    packet.dy = plane.dy;
  endfunction

  function automatic void clear_packet(random_source source, int slot, logic [23:0] depth, output packet_t packet);
    noise_packet(source, packet);
    packet.op = 2'd1;
    packet.slot = 5'(slot);
    packet.depth[23:0] = depth;
  endfunction

  function automatic void evict_packet(random_source source, int slot, logic [31:0] tile, output packet_t packet);
    noise_packet(source, packet);
    packet.op = 2'd2;
    packet.slot = 5'(slot);
    packet.depth[31:0] = tile;
  endfunction

  function automatic void config_packet(random_source source, logic [1:0] command, logic [3:0] register,
                                        logic [2:0] enables, logic [23:0] clear_depth, output packet_t packet);
    noise_packet(source, packet);
    packet.op = 2'd3;
    packet.depth[1:0] = command;
    packet.depth[7:4] = register;
    packet.depth[10:8] = enables;
    packet.depth[47:24] = clear_depth;
  endfunction

  // Draw a plane, mostly moderate, sometimes steep or clamped
  function automatic void random_plane(random_source source, output plane_t plane);
    int kind;
    kind = source.range(0, 9);
    plane.z = source.word();
    if (kind < 6) begin
      plane.dx = 28'($signed(source.range(-16384, 16384)));
      plane.dy = 28'($signed(source.range(-16384, 16384)));
    end else if (kind < 8) begin
      plane.dx = 28'($signed(source.range(-1048576, 1048576)));
      plane.dy = 28'($signed(source.range(-1048576, 1048576)));
    end else if (kind < 9) begin
      plane.dx = 28'(source.word());
      plane.dy = 28'(source.word());
    end else begin
      plane.dx = 28'd0;
      plane.dy = 28'd0;
    end
  endfunction

  // Draw a plane that stays inside the depth range over the whole tile
  function automatic void inner_plane(random_source source, output plane_t plane);
    plane.z[31:24] = 8'(source.range(8, 247));
    plane.z[23:0] = source.depth();
    plane.dx = 28'($signed(source.range(-65536, 65536)));
    plane.dy = 28'($signed(source.range(-65536, 65536)));
  endfunction

  // Draw an inner plane with whole-depth coefficients, so every sum is exact
  function automatic void whole_plane(random_source source, output plane_t plane);
    plane.z[31:24] = 8'(source.range(8, 247));
    plane.z[23:8] = 16'(source.word());
    plane.z[7:0] = 8'd0;
    plane.dx[7:0] = 8'd0;
    plane.dx[27:8] = 20'(source.range(-256, 256));
    plane.dy[7:0] = 8'd0;
    plane.dy[27:8] = 20'(source.range(-256, 256));
  endfunction

  // Shift a whole plane by less than half a depth step, so it agrees everywhere
  function automatic void twin_plane(random_source source, plane_t plane, output plane_t twin);
    twin = plane;
    case (source.range(0, 2))
      0: twin.z = plane.z + 32'(source.range(1, 100));
      1: twin.dx = plane.dx + 28'(source.range(1, 12));
      default: twin.dy = plane.dy + 28'(source.range(1, 12));
    endcase
  endfunction

  // Tilt a whole plane about one column, so it agrees there only
  function automatic void pivot_plane(random_source source, plane_t plane, int column, output plane_t pivot);
    int step;
    step = source.range(1, 40);
    if (source.chance(50)) begin
      step = -step;
    end
    pivot = plane;
    pivot.dx = plane.dx + 28'($signed(256 * step));
    pivot.z = plane.z - 32'($signed(256 * step * column));
  endfunction

  // Offset a plane by a whole number of depth steps
  function automatic plane_t offset_plane(plane_t plane, int steps);
    plane_t shifted;
    shifted = plane;
    shifted.z = plane.z + 32'($signed(256 * steps));
    return shifted;
  endfunction

  // Flip one bit of each sample's depth on a plane, a different bit in each lane
  function automatic logic [191:0] one_bit_away(plane_t plane, int block, int offset);
    logic [191:0] depths;
    depths = block_on_plane(plane, block);
    for (int i = 0; i < 8; i++) begin
      depths[24*i + (offset + 3 * i) % 24] = ~depths[24*i + (offset + 3 * i) % 24];
    end
    return depths;
  endfunction

  // Draw partial coverage with at least one sample
  function automatic logic [7:0] partial_mask(random_source source);
    logic [7:0] mask;
    mask = 8'(source.range(1, 254));
    return mask;
  endfunction

  // Move every sample of a block one to three steps off its plane
  function automatic void perturbed_block(random_source source, plane_t plane, int block,
                                         output logic [191:0] depths);
    logic [23:0] depth;
    int offset;
    bit upward;
    depths = block_on_plane(plane, block);
    for (int i = 0; i < 8; i++) begin
      depth = depths[24*i +: 24];
      offset = source.range(1, 3);
      upward = source.chance(50);
      if (depth < 24'd8 || upward && depth < 24'hFFFFF8) begin
        depth = depth + 24'(offset);
      end else begin
        depth = depth - 24'(offset);
      end
      depths[24*i +: 24] = depth;
    end
  endfunction

  // Format a status or an atom for messages
  function automatic string status_text(status_t status);
    return $sformatf("slot %0d code %0d", status.slot, status.code);
  endfunction

  function automatic string atom_text(atom_t atom);
    return $sformatf("tile %h atom %0d last %b reply %b data %h", atom.tile, atom.atom, atom.last, atom.reply,
                     atom.data);
  endfunction

  function automatic string packet_text(packet_t packet);
    case (packet.op)
      2'd0: return $sformatf("write slot %0d block %0d mask %h", packet.slot, packet.block, packet.mask);
      2'd1: return $sformatf("clear slot %0d depth %h", packet.slot, packet.depth[23:0]);
      2'd2: return $sformatf("evict slot %0d tile %h", packet.slot, packet.depth[31:0]);
      default: return $sformatf("configuration command %0d register %0d", packet.depth[1:0], packet.depth[7:4]);
    endcase
  endfunction

  // Expected status of one packet
  class status_expectation;
    status_t status;
    packet_t packet;
    int      number;
    longint  accepted;
    longint  deadline;
    bit      late;
  endclass

  // Clear of the counters, with the stall counts around its action
  class counter_clear;
    longint stalls_accepted;
    longint stalls_replied;
  endclass

  // Expected atom or reply
  class atom_expectation;
    atom_t        atom;
    packet_t      packet;
    int           number;
    bit           stall_read;
    bit           counted;
    logic [31:0]  count;
    longint       stalls_accepted;
    counter_clear since;
    counter_clear clear;
  endclass

endpackage
