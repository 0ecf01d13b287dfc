// ============================================================================
// fzm_slicer.sv : QPSK to 256-QAM hard decisions of one symbol
// ============================================================================

module fzm_slicer (
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [1:0]  modulation,
  output logic [7:0]  bits
);

  // Modulation codes
  localparam logic [1:0] QAM16  = 2'd1;
  localparam logic [1:0] QAM64  = 2'd2;
  localparam logic [1:0] QAM256 = 2'd3;

  // Amplitude bits of one part, returned as {b6, b4, b2} of an I part
  function automatic logic [2:0] amplitude(input logic [15:0] x, input logic [1:0] code);
    logic [2:0] result;

    case (code)
      QAM16: begin
        result = {2'b00, above(x, 5181)};
      end
      QAM64: begin
        result = {1'b0,
                  ~above(x, 2528) | above(x, 7584),
                  above(x, 5056)};
      end
      QAM256: begin
        result = {~above(x, 1257) | (above(x, 3770) & ~above(x, 6283)) | above(x, 8796),
                  ~above(x, 2513) | above(x, 7540),
                  above(x, 5026)};
      end
      default: begin
        result = 3'b000;
      end
    endcase
    return result;
  endfunction

  // |x| > threshold, with |-32768| taken as 32768
  function automatic logic above(input logic [15:0] x, input logic [15:0] threshold);
    if (x[15]) begin
      return $signed({x[15], x}) < -$signed({1'b0, threshold});
    end
    return x > threshold;
  endfunction

  // Decision bits
  logic [2:0] amplitude_i;
  logic [2:0] amplitude_q;

  assign amplitude_i = amplitude(x_i, modulation);
  assign amplitude_q = amplitude(x_q, modulation);

  assign bits = {amplitude_q[2], amplitude_i[2],
                 amplitude_q[1], amplitude_i[1],
                 amplitude_q[0], amplitude_i[0],
                 x_q[15], x_i[15]};

endmodule
