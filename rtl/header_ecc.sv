// ----------------------------------------------------------------------------
// header_ecc.sv
// CSI-2 packet header SECDED check and correction
// ----------------------------------------------------------------------------

module header_ecc (
  input  logic [31:0] header,
  output logic [31:0] corrected_header,
  output logic        corrected,
  output logic        uncorrectable
);

  // ---------------------------------------------------------------------------
  // Parity masks and data bit columns
  // ---------------------------------------------------------------------------

  localparam logic [23:0] PARITY_MASK [6] = '{
    24'hF12CB7,
    24'hF2555B,
    24'h749A6D,
    24'hB8E38E,
    24'hDF03F0,
    24'hEFFC00
  };

  localparam logic [5:0] COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  logic [23:0] data;
  logic [5:0]  parity;
  logic [5:0]  syndrome;
  logic [23:0] data_flip;
  logic        data_error;
  logic        parity_error;

  assign data = header[23:0];

  // Syndrome
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      parity[i] = ^(data & PARITY_MASK[i]);
    end
  end

  assign syndrome = header[29:24] ^ parity;

  // Single data bit
  always_comb begin
    for (int d = 0; d < 24; d++) begin
      data_flip[d] = (syndrome == COLUMN[d]);
    end
  end

  assign data_error   = |data_flip;
  assign parity_error = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);

  // Outputs
  assign corrected_header[23:0]  = data ^ data_flip;
  assign corrected_header[29:24] = parity_error ? parity : header[29:24];
  assign corrected_header[31:30] = header[31:30];

  assign corrected     = data_error || parity_error;
  assign uncorrectable = (syndrome != 6'd0) && !data_error && !parity_error;

endmodule
