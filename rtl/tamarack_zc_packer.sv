// Tamarack-ZC packer

module tamarack_zc_packer
  import tamarack_zc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  // atoms from the evictor
  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic [255:0] atom_data,
  input  logic [31:0]  atom_tile,
  input  logic [2:0]   atom_index,
  input  logic         atom_last,

  // configuration reply from S6
  input  logic         reply_valid,
  input  logic [31:0]  reply_data,

  output logic         empty,

  // L2 port
  output logic         l2_valid,
  input  logic         l2_ready,
  output logic [255:0] l2_data,
  output logic [31:0]  l2_tile,
  output logic [2:0]   l2_atom,
  output logic         l2_last,
  output logic         l2_reply
);

  localparam int ENTRIES = 6;
  localparam logic [2:0] LAST_ENTRY = 3'(ENTRIES - 1);

  typedef struct packed {
    logic [ATOM_BITS-1:0]         data;
    logic [TILE_ADDRESS_BITS-1:0] tile;
    logic [2:0]                   atom;
    logic                         last;
    logic                         reply;
  } entry_t;

  entry_t     incoming;
  entry_t     buffer [ENTRIES];
  entry_t     head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;
  logic       push;
  logic       pop;

  entry_t     out_entry;
  entry_t     spare_entry;
  logic       out_valid;
  logic       spare_valid;
  logic       take;
  logic       out_load;
  logic       spare_load;

  // merge replies and atoms
  always_comb begin
    if (reply_valid) begin
      incoming.data = {{(ATOM_BITS - 32){1'b0}}, reply_data};
      incoming.tile = '0;
      incoming.atom = '0;
      incoming.last = 1'b1;
      incoming.reply = 1'b1;
    end else begin
      incoming.data = atom_data;
      incoming.tile = atom_tile;
      incoming.atom = atom_index;
      incoming.last = atom_last;
      incoming.reply = 1'b0;
    end
  end

  // A reply is never refused, which holds because it only arrives while the atom
  // buffer is empty.
  assign atom_ready = (count != 3'(ENTRIES));
  assign empty = (count == 3'd0);
  assign push = reply_valid || (atom_valid && atom_ready);

  // atom buffer
  for (genvar n = 0; n < ENTRIES; n++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == n) begin
        buffer[n] <= incoming;
      end
    end
  end

  always_comb begin
    case (read_pointer)
      3'd0: head = buffer[0];
      3'd1: head = buffer[1];
      3'd2: head = buffer[2];
      3'd3: head = buffer[3];
      3'd4: head = buffer[4];
      default: head = buffer[5];
    endcase
  end

  // The skid buffer takes an entry whenever its spare register is free, so the
  // buffer side never sees l2_ready.
  assign pop = !empty && !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push != pop) begin
      count <= push ? count + 3'd1 : count - 3'd1;
    end
  end

  // skid buffer at the east pins
  assign take = l2_valid && l2_ready;
  assign out_load = (spare_valid || pop) && (!out_valid || take);
  assign spare_load = pop && out_valid && !take;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry <= spare_valid ? spare_entry : head;
    end
  end

  // Drop the offer on the first reset edge, a cycle before the second stage
  // empties the buffers, so that nothing leaves while the block is in reset.
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      out_valid <= 1'b0;
    end else if (out_load || take) begin
      out_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_entry <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (spare_load || take) begin
      spare_valid <= spare_load;
    end
  end

  // port outputs
  assign l2_valid = out_valid && !port_reset;
  assign l2_data = out_entry.data;
  assign l2_tile = out_entry.tile;
  assign l2_atom = out_entry.atom;
  assign l2_last = out_entry.last;
  assign l2_reply = out_entry.reply;

  // Checks. Each is off while its resets are high, and passes at an edge
  // that samples one of them high: the values sampled there are from before
  // the reset acted at that edge. The second looks back one edge, and leaves
  // out a look back at such an edge.

  // replies only into an empty atom buffer, never beside an atom
  assert property (@(posedge clk) disable iff (reset !== 1'b0) reset || !reply_valid || (empty && !atom_valid));

  // l2_* held while offered and not taken
  assert property (@(posedge clk) disable iff ((reset || port_reset) !== 1'b0)
    reset || port_reset || !$past(l2_valid && !l2_ready && !reset && !port_reset)
    || (l2_valid && out_entry == $past(out_entry)));

endmodule
