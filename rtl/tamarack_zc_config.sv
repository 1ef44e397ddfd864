// Configuration registers and counters

module tamarack_zc_config
  import tamarack_zc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // configuration packet in S5
  input  logic        packet_valid,
  input  logic [47:0] packet_fields,

  // counted events
  input  logic        write_event,
  input  logic [7:0]  plane_samples,
  input  logic        format_valid,
  input  logic [2:0]  format,
  input  logic        stall_event,

  output logic [2:0]  enables,
  output logic [23:0] clear_depth,

  // reply in S6
  output logic        reply_valid,
  output logic [31:0] reply_data
);

  logic [1:0] command;

  assign command = packet_fields[1:0];

  // set the enables and CLEAR_DEPTH in S5
  always_ff @(posedge clk) begin
    if (reset || (packet_valid && command == COMMAND_ENABLES)) begin
      enables <= reset ? ENABLES_RESET : packet_fields[10:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (packet_valid && command == COMMAND_CLEAR_DEPTH)) begin
      clear_depth <= reset ? CLEAR_DEPTH_RESET : packet_fields[47:24];
    end
  end

  // carry the command into S6
  logic [1:0] reply_command;
  logic [3:0] reply_register;
  logic       clearing;

  always_ff @(posedge clk) begin
    reply_valid <= packet_valid && !reset;
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      reply_command <= command;
      reply_register <= packet_fields[7:4];
    end
  end

  assign clearing = reply_valid && reply_command == COMMAND_CLEAR_COUNTERS;

  // counter events
  logic [3:0] plane_sample_count;
  logic [3:0] atom_count;
  logic [3:0] amount [REGISTER_WRITES:REGISTER_ERRORS];
  logic       counting [REGISTER_WRITES:REGISTER_ERRORS];

  always_comb begin
    plane_sample_count = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      plane_sample_count = plane_sample_count + 4'(plane_samples[i]);
    end
  end

  always_comb begin
    case (format)
      STATUS_PLANE: atom_count = 4'd1;
      STATUS_DIFFERENTIAL: atom_count = 4'd2;
      STATUS_RAW: atom_count = 4'd6;
      default: atom_count = 4'd0;
    endcase
  end

  assign counting[REGISTER_WRITES] = write_event;
  assign counting[REGISTER_PLANE_SAMPLES] = |plane_samples;
  assign counting[REGISTER_EVICT_PLANE] = format_valid && format == STATUS_PLANE;
  assign counting[REGISTER_EVICT_DIFFERENTIAL] = format_valid && format == STATUS_DIFFERENTIAL;
  assign counting[REGISTER_EVICT_RAW] = format_valid && format == STATUS_RAW;
  assign counting[REGISTER_ATOMS] = format_valid && atom_count != '0;
  assign counting[REGISTER_STALLS] = stall_event;
  assign counting[REGISTER_ERRORS] = format_valid && format == STATUS_EMPTY;

  assign amount[REGISTER_WRITES] = 4'd1;
  assign amount[REGISTER_PLANE_SAMPLES] = plane_sample_count;
  assign amount[REGISTER_EVICT_PLANE] = 4'd1;
  assign amount[REGISTER_EVICT_DIFFERENTIAL] = 4'd1;
  assign amount[REGISTER_EVICT_RAW] = 4'd1;
  assign amount[REGISTER_ATOMS] = atom_count;
  assign amount[REGISTER_STALLS] = 4'd1;
  assign amount[REGISTER_ERRORS] = 4'd1;

  // a read of ERRORS clears it at the end of its S6 cycle
  logic read_clear;
  logic zeroing [REGISTER_WRITES:REGISTER_ERRORS];

  assign read_clear = reply_valid && reply_command == COMMAND_READ && reply_register == REGISTER_ERRORS;

  always_comb begin
    for (int r = int'(REGISTER_WRITES); r < int'(REGISTER_ERRORS); r++) begin
      zeroing[r] = reset || clearing;
    end
    zeroing[REGISTER_ERRORS] = reset || clearing || read_clear;
  end

  // Counters wrap. A clear in S6 follows every earlier packet's events.
  logic [31:0] counter [REGISTER_WRITES:REGISTER_ERRORS];

  always_ff @(posedge clk) begin
    for (int r = int'(REGISTER_WRITES); r <= int'(REGISTER_ERRORS); r++) begin
      if (zeroing[r] || counting[r]) begin
        counter[r] <= zeroing[r] ? '0 : counter[r] + 32'(amount[r]);
      end
    end
  end

  // read in S6, with the register that a set command has just written
  logic [3:0]  read_register;
  logic [31:0] read_value;

  always_comb begin
    case (reply_command)
      COMMAND_ENABLES: read_register = REGISTER_ENABLES;
      COMMAND_CLEAR_DEPTH: read_register = REGISTER_CLEAR_DEPTH;
      default: read_register = reply_register;
    endcase
  end

  always_comb begin
    case (read_register)
      REGISTER_ENABLES: read_value = 32'(enables);
      REGISTER_CLEAR_DEPTH: read_value = 32'(clear_depth);
      REGISTER_WRITES: read_value = counter[REGISTER_WRITES];
      REGISTER_PLANE_SAMPLES: read_value = counter[REGISTER_PLANE_SAMPLES];
      REGISTER_EVICT_PLANE: read_value = counter[REGISTER_EVICT_PLANE];
      REGISTER_EVICT_DIFFERENTIAL: read_value = counter[REGISTER_EVICT_DIFFERENTIAL];
      REGISTER_EVICT_RAW: read_value = counter[REGISTER_EVICT_RAW];
      REGISTER_ATOMS: read_value = counter[REGISTER_ATOMS];
      REGISTER_STALLS: read_value = counter[REGISTER_STALLS];
      REGISTER_ERRORS: read_value = counter[REGISTER_ERRORS];
      default: read_value = '0;
    endcase
  end

  assign reply_data = clearing ? '0 : read_value;

  // An evict's format arrives in the S6 cycle of the bubble behind it, and a
  // configuration packet leaves S1 only with the evictor idle, so no error
  // evict is counted while a read of ERRORS clears it.
  // The check is off while reset is high, and passes at an edge that samples
  // reset high: the values sampled there are from before the reset acted.
  read_clear_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset || !(read_clear && counting[REGISTER_ERRORS]));

endmodule
