// Hsiao decoder

module ftm_hsiao_decoder
  import ftm_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0] meta,
  input  logic [7:0] check,
  output logic [63:0] data_fixed,
  output logic [7:0] meta_fixed,
  output logic [7:0] check_fixed,
  output logic sbe,
  output logic dbe
);

  logic [7:0] syndrome;
  logic [71:0] word_flip;
  logic [7:0] check_flip;

  // Compute syndrome
  assign syndrome = check ^ hsiao_check(data, meta);

  // Match data and meta columns
  always_comb begin
    for (int i = 0; i < 72; i++) begin
      word_flip[i] = syndrome == HSIAO_H[i*8 +: 8];
    end
  end

  // Match check bits
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check_flip[j] = syndrome == 8'(1 << j);
    end
  end

  // Correct single errors
  assign data_fixed = data ^ word_flip[63:0];
  assign meta_fixed = meta ^ word_flip[71:64];
  assign check_fixed = check ^ check_flip;

  // Classify
  assign sbe = |{word_flip, check_flip};
  assign dbe = |syndrome & ~sbe;

endmodule
