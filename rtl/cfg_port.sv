// Register port crossing

module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_now,
  input  logic        fclk,
  input  logic        fclk_reset,
  input  logic        fclk_cfg_reset,
  input  logic        cfg_fclk_reset_now,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  output logic        access_cancel,
  output logic        access_abandoned,
  input  logic        irq_fclk
);

  typedef enum logic [2:0] {
    IDLE,
    BUSY,
    ACK,
    DRAIN,
    RESTART
  } state_t;

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;
  logic        start;
  logic        fclk_in_reset_q;
  logic        void_q;
  logic        ack_cfg;
  logic        ack_start;

  logic        request_fclk;
  logic        running;
  state_t      state_q;
  logic        accept;
  logic        finish;
  logic        abandon;
  logic        ack_q;
  logic [31:0] read_data_q;

  // Request, cfg_clk

  // A new request waits until the previous acknowledge has dropped
  assign start = cfg_req && !request_q && !cfg_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req && (request_q || !cfg_ack);
    end
  end

  // The fclk reset's level copy on cfg_clk asserts when rst_fclk_n falls
  // and releases at the second cfg_clk edge after it rises. Registered once
  // here, it marks every request taken from the first cfg_clk edge after the
  // assertion to the third edge after the release.
  always_ff @(posedge cfg_clk) begin
    fclk_in_reset_q <= cfg_fclk_reset_now;
  end

  // Hold the request fields for the crossing. A request marked void started
  // during an fclk reset, and the fclk half completes it without effect.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      write_q <= cfg_write;
      address_q <= cfg_addr;
      write_data_q <= cfg_wdata;
      void_q <= fclk_in_reset_q;
    end
  end

  // Acknowledge, cfg_clk

  sync_2ff u_ack_sync (
    .clk      (cfg_clk),
    .reset    (cfg_reset),
    .data_in  (ack_q),
    .data_out (ack_cfg)
  );

  // Take an acknowledge only for an open request
  assign ack_start = ack_cfg && request_q && !cfg_ack;

  // Drop the acknowledge at the first edge after rst_cfg_n falls, before the
  // fclk copy's cleared acknowledge and read data can pass the synchronizer
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || cfg_reset_now) begin
      cfg_ack <= 1'b0;
    end else if (cfg_ack) begin
      cfg_ack <= ack_cfg;
    end else begin
      cfg_ack <= ack_start;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || cfg_reset_now) begin
      cfg_rdata <= '0;
    end else if (ack_start) begin
      cfg_rdata <= read_data_q;
    end
  end

  sync_2ff u_irq_sync (
    .clk      (cfg_clk),
    .reset    (cfg_reset),
    .data_in  (irq_fclk),
    .data_out (cfg_irq)
  );

  // Access, fclk

  // Only the cfg_clk reset clears this synchronizer, so a request that is
  // still high when fclk leaves reset is seen at once and not taken as new
  sync_2ff u_request_sync (
    .clk      (fclk),
    .reset    (fclk_cfg_reset),
    .data_in  (request_q),
    .data_out (request_fclk)
  );

  // Both resets here are registered copies, so the kept acknowledge and
  // read data decide at the same edge as the state and the register block.
  // A request that the fclk half has seen by the time it leaves reset is
  // abandoned in RESTART. A later one is abandoned if it is marked void.
  assign running = !fclk_reset && !fclk_cfg_reset;
  assign accept = running && state_q == IDLE && request_fclk && !void_q;
  assign finish = running && state_q == BUSY && access_done;
  assign abandon = running && request_fclk
                   && ((state_q == RESTART && !ack_q) || (state_q == IDLE && void_q));

  always_ff @(posedge fclk) begin
    if (fclk_cfg_reset) begin
      state_q <= DRAIN;
    end else if (fclk_reset) begin
      state_q <= RESTART;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_fclk) begin
            state_q <= void_q ? ACK : BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            state_q <= ACK;
          end
        end
        RESTART: begin
          if (ack_q || request_fclk) begin
            state_q <= ACK;
          end else begin
            state_q <= IDLE;
          end
        end
        default: begin
          if (!request_fclk) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Present an accepted access for one cycle
  always_ff @(posedge fclk) begin
    if (fclk_cfg_reset || fclk_reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        access_write <= write_q;
        access_address <= address_q;
        access_write_data <= write_data_q;
      end
    end
  end

  // Cancel an access that the register block may still hold
  always_ff @(posedge fclk) begin
    if (fclk_cfg_reset) begin
      access_cancel <= state_q == BUSY;
      access_abandoned <= 1'b0;
    end else if (fclk_reset) begin
      access_cancel <= 1'b0;
      access_abandoned <= 1'b0;
    end else begin
      access_cancel <= 1'b0;
      access_abandoned <= abandon;
    end
  end

  // Acknowledge finished and abandoned accesses

  // An fclk reset keeps an acknowledge and its data as they are, because the
  // cfg_clk half may still be sampling them.
  always_ff @(posedge fclk) begin
    if (fclk_cfg_reset) begin
      ack_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      if (finish || abandon) begin
        ack_q <= 1'b1;
      end else if (state_q == ACK && !request_fclk) begin
        ack_q <= 1'b0;
      end
      if (finish) begin
        read_data_q <= access_read_data;
      end else if (abandon) begin
        read_data_q <= '0;
      end
    end
  end

endmodule
