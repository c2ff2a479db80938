module ekf_regfile
  import ekf_pkg::*;
#(
  parameter int WORDS = 80,
  parameter int PIPES = 1
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [3*PIPES-1:0][7:0]        read_addr,
  output logic [3*PIPES-1:0][31:0]       read_data,
  input  logic [PIPES-1:0]               write_en,
  input  logic [PIPES-1:0][6:0]          write_addr,
  input  logic [PIPES-1:0][31:0]         write_data,
  input  logic [RECORD_BITS-1:0]         record,
  input  logic [PARAM_COUNT*32-1:0]      params,
  input  logic [95:0]                    measurement,
  input  logic [7:0][31:0]               constants
);

  logic [WORDS-1:0][31:0] words;
  logic [127:0][31:0]     fixed;

  // operand space above 0x80
  // Record words start at 0x80, parameter words at 0xa0, u v d at 0xc0 and
  // the constants at 0xc8. Unused addresses read as zero.
  always_comb begin
    fixed = '0;
    for (int i = 0; i < RECORD_WORDS; i++) begin
      fixed[i] = record[32*i +: 32];
    end
    for (int i = 0; i < PARAM_COUNT; i++) begin
      fixed[32 + i] = params[32*i +: 32];
    end
    for (int i = 0; i < 3; i++) begin
      fixed[64 + i] = measurement[32*i +: 32];
    end
    for (int i = 0; i < 8; i++) begin
      fixed[72 + i] = constants[i];
    end
  end

  // read ports
  for (genvar port = 0; port < 3*PIPES; port++) begin : g_read
    logic [31:0] from_words;
    logic [31:0] from_fixed;

    assign from_words = (int'(read_addr[port][6:0]) < WORDS) ? words[read_addr[port][6:0]] : '0;
    assign from_fixed = fixed[read_addr[port][6:0]];
    assign read_data[port] = read_addr[port][7] ? from_fixed : from_words;
  end

  // words, one clock gate each
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [PIPES-1:0] hit;
    logic             enable;
    logic [31:0]      data;
    logic             word_clk;

    for (genvar p = 0; p < PIPES; p++) begin : g_hit
      assign hit[p] = write_en[p] & (write_addr[p] == w);
    end

    assign enable = |hit;

    always_comb begin
      data = write_data[0];
      for (int p = 1; p < PIPES; p++) begin
        if (hit[p]) begin
          data = write_data[p];
        end
      end
    end

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      words[w] <= data;
    end
  end

endmodule
