// Register port on the cfg_clk side: port flops and the four-phase crossing.
module ctc_csr_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [15:0] csr_wdata,       // the registers use bits 15:0
  output logic [31:0] csr_rdata,
  input  logic        clk_reset_flag,   // clk domain in reset, from clk
  output logic        reset_echo,       // towards clk
  output logic        request,          // towards clk
  output logic        request_lost,     // held with request
  output logic        request_write,    // held with request
  output logic [7:0]  request_address,  // held with request
  output logic [15:0] request_data,     // held with request
  input  logic        acknowledge,      // from clk
  input  logic [31:0] read_data         // from clk, held with acknowledge
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SEND = 3'd1;
  localparam logic [2:0] SHOW = 3'd2;
  localparam logic [2:0] DONE = 3'd3;
  localparam logic [2:0] RETRY = 3'd4;

  logic released;
  logic clk_in_reset;
  logic acknowledged;
  logic request_in;
  logic ack;
  logic shown;          // csr_ack has been high at a cfg_clk edge
  logic [2:0] state;

  // SYNCHRONIZERS
  ctc_sync u_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (released)
  );

  ctc_sync u_clk_reset_sync (
    .clk (cfg_clk),
    .d   (clk_reset_flag),
    .q   (clk_in_reset)
  );

  ctc_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledged)
  );

  // PORT FLOPS
  always_ff @(posedge cfg_clk) begin
    if (!released) begin
      request_in <= 1'b0;
    end else begin
      request_in <= csr_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE) begin
      request_write <= csr_write;
      request_address <= csr_addr;
      request_data <= csr_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == SEND && acknowledged) begin
      csr_rdata <= read_data;
    end
  end

  assign csr_ack = ack && released && !clk_in_reset;

  // HANDSHAKE
  // An access sent towards clk and not yet shown to the host when the clk domain is seen in
  // reset is sent again after the reset, marked lost.
  always_ff @(posedge cfg_clk) begin
    if (!released) begin
      state <= IDLE;
      request <= 1'b0;
      request_lost <= 1'b0;
      ack <= 1'b0;
      shown <= 1'b0;
    end else begin
      case (state)
        SEND: begin
          if (clk_in_reset) begin
            state <= RETRY;
            request <= 1'b0;
            request_lost <= 1'b1;
          end else if (acknowledged) begin
            state <= SHOW;
            ack <= 1'b1;
            shown <= 1'b0;
          end
        end
        SHOW: begin
          if (clk_in_reset) begin
            request <= 1'b0;
            ack <= 1'b0;
            if (shown) begin
              state <= DONE;
            end else begin
              state <= RETRY;
              request_lost <= 1'b1;
            end
          end else begin
            shown <= 1'b1;
            if (!request_in) begin
              state <= IDLE;
              request <= 1'b0;
              ack <= 1'b0;
            end
          end
        end
        DONE: begin
          if (!request_in) begin
            state <= IDLE;
          end
        end
        RETRY: begin
          if (!request_in) begin
            state <= IDLE;
            request_lost <= 1'b0;
          end else if (!clk_in_reset && !acknowledged) begin
            state <= SEND;
            request <= 1'b1;
          end
        end
        default: begin  // IDLE
          if (request_in && !clk_in_reset && !acknowledged) begin
            state <= SEND;
            request <= 1'b1;
            request_lost <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESET ECHO
  // Toggles while the clk domain is seen in reset, from one cfg_clk cycle after the request
  // has fallen, so the clk domain never leaves reset with the old request still arriving
  // through its synchronizer.
  always_ff @(posedge cfg_clk) begin
    if (!released) begin
      reset_echo <= 1'b0;
    end else if (clk_in_reset && !request) begin
      reset_echo <= !reset_echo;
    end else begin
      reset_echo <= 1'b0;
    end
  end

endmodule
