// Character encoder and data-strobe serializer of one transmitter.
module rsw_ds_encoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,              // link in Started or above
  input  logic       allow_fct,           // Connecting or Run
  input  logic       allow_all,           // Run
  input  logic       bit_enable,
  input  logic       time_code_pending,
  input  logic [7:0] time_code_value,
  output logic       time_code_taken,
  input  logic       fct_pending,
  output logic       fct_taken,
  input  logic       character_valid,
  input  logic [8:0] character_data,      // bit 8 set: EOP (bit 0 clear) or EEP
  output logic       character_taken,
  output logic       ds_d,
  output logic       ds_s
);

  typedef enum logic [2:0] {
    SEND_NULL,
    SEND_TIME_CODE,
    SEND_FCT,
    SEND_CHARACTER
  } kind_t;

  logic [13:0] shift_bits;
  logic [3:0]  bits_left;
  logic        previous_parity;     // XOR of the last character's data or control bits
  logic        null_sent;
  logic        load;
  kind_t       kind;
  logic [13:0] next_bits;
  logic [3:0]  next_length;
  logic        next_parity;
  logic        data_parity;
  logic        time_code_parity;

  // NEXT CHARACTER
  // Nothing but a NULL goes out until the first NULL has been loaded. An N-char
  // is picked without looking at its bits, which arrive through the FIFO read
  // mux from clk_sys, so that crossing path stays clear of the read pointer.
  always_comb begin
    if (!null_sent) begin
      kind = SEND_NULL;
    end else if (allow_all && time_code_pending) begin
      kind = SEND_TIME_CODE;
    end else if (allow_fct && fct_pending) begin
      kind = SEND_FCT;
    end else if (allow_all && character_valid) begin
      kind = SEND_CHARACTER;
    end else begin
      kind = SEND_NULL;
    end
  end

  assign data_parity      = ^character_data[7:0];
  assign time_code_parity = ^time_code_value;

  // Bit 0 is sent first. A parity bit makes the parity over the previous
  // character's data or control bits, itself and the flag odd.
  always_comb begin
    next_bits   = 14'd0;
    next_length = 4'd8;
    next_parity = 1'b0;
    case (kind)
      SEND_TIME_CODE: begin
        next_bits   = {time_code_value, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, previous_parity};
        next_length = 4'd14;
        next_parity = time_code_parity;
      end
      SEND_FCT: begin
        next_bits   = {10'd0, 1'b0, 1'b0, 1'b1, previous_parity};
        next_length = 4'd4;
        next_parity = 1'b0;
      end
      SEND_CHARACTER: begin
        if (character_data[8]) begin
          next_bits   = {10'd0, ~character_data[0], character_data[0], 1'b1, previous_parity};
          next_length = 4'd4;
          next_parity = 1'b1;
        end else begin
          next_bits   = {4'd0, character_data[7:0], 1'b0, ~previous_parity};
          next_length = 4'd10;
          next_parity = data_parity;
        end
      end
      default: begin
        next_bits   = {6'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, previous_parity};
        next_length = 4'd8;
        next_parity = 1'b0;
      end
    endcase
  end

  assign load = enable && bit_enable && (bits_left <= 4'd1);

  assign time_code_taken = load && (kind == SEND_TIME_CODE);
  assign fct_taken       = load && (kind == SEND_FCT);
  assign character_taken = load && (kind == SEND_CHARACTER);

  // SERIALIZER
  // The first load after enable sends no bit, so D and S stay low until the
  // first NULL starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_bits      <= 14'd0;
      bits_left       <= 4'd0;
      previous_parity <= 1'b0;
      null_sent       <= 1'b0;
      ds_d            <= 1'b0;
      ds_s            <= 1'b0;
    end else if (!enable) begin
      shift_bits      <= 14'd0;
      bits_left       <= 4'd0;
      previous_parity <= 1'b0;
      null_sent       <= 1'b0;
      ds_d            <= 1'b0;
      ds_s            <= 1'b0;
    end else if (bit_enable) begin
      if (bits_left != 4'd0) begin
        ds_d <= shift_bits[0];
        ds_s <= ds_s ^ (shift_bits[0] == ds_d);
      end
      if (load) begin
        shift_bits      <= next_bits;
        bits_left       <= next_length;
        previous_parity <= next_parity;
        null_sent       <= 1'b1;
      end else begin
        shift_bits      <= shift_bits >> 1;
        bits_left       <= bits_left - 4'd1;
      end
    end
  end

endmodule
