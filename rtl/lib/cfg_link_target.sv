// Partition end of the configuration bus: assembles requests and sends replies.
module cfg_link_target (
  input  logic        clk,
  input  logic        rst_n,

  // PARTITION PINS
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,

  // REQUEST
  output logic        request_valid,
  output logic        request_write,
  output logic [12:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        request_taken,

  // REPLY
  input  logic        reply_valid,
  input  logic [31:0] reply_data,

  output logic        link_busy
);

  localparam logic [2:0] LAST_BEAT = 3'd6;

  logic        beat_valid;
  logic [7:0]  beat_data;
  logic [2:0]  beat_count;
  logic        in_flight;
  logic [1:0]  reply_count;   // beats still to send after the current one
  logic [23:0] reply_shift;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= 8'd0;
    end else begin
      beat_valid <= cfg_valid;
      beat_data  <= cfg_data;
    end
  end

  // REQUEST ASSEMBLY
  // A gap in cfg_valid restarts the count, so a cut request is dropped and
  // the next one is framed from its first beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (!beat_valid || beat_count == LAST_BEAT) begin
      beat_count <= 3'd0;
    end else begin
      beat_count <= beat_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write      <= 1'b0;
      request_address    <= 13'd0;
      request_write_data <= 32'd0;
    end else if (beat_valid) begin
      case (beat_count)
        3'd0: request_write <= beat_data[0];
        3'd1: request_address[12:8] <= beat_data[4:0];
        3'd2: request_address[7:0] <= beat_data;
        3'd3: request_write_data[31:24] <= beat_data;
        3'd4: request_write_data[23:16] <= beat_data;
        3'd5: request_write_data[15:8] <= beat_data;
        default: request_write_data[7:0] <= beat_data;
      endcase
    end
  end

  // HANDSHAKE WITH THE PARTITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      in_flight     <= 1'b0;
    end else begin
      // The top sends one request at a time and waits for its whole reply.
      assert (!(beat_valid && (request_valid || in_flight)));
      assert (!(reply_valid && cfg_rvalid));
      assert (!(reply_valid && !in_flight && !request_taken));
      if (beat_valid && beat_count == LAST_BEAT) begin
        request_valid <= 1'b1;
      end else if (request_taken) begin
        request_valid <= 1'b0;
      end
      if (reply_valid) begin
        in_flight <= 1'b0;
      end else if (request_taken) begin
        in_flight <= 1'b1;
      end
    end
  end

  // REPLY SERIALIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid  <= 1'b0;
      cfg_rdata   <= 8'd0;
      reply_count <= 2'd0;
      reply_shift <= 24'd0;
    end else if (reply_valid) begin
      cfg_rvalid  <= 1'b1;
      cfg_rdata   <= reply_data[31:24];
      reply_count <= 2'd3;
      reply_shift <= reply_data[23:0];
    end else if (reply_count != 2'd0) begin
      cfg_rdata   <= reply_shift[23:16];
      reply_count <= reply_count - 2'd1;
      reply_shift <= {reply_shift[15:0], 8'd0};
    end else begin
      cfg_rvalid  <= 1'b0;
      cfg_rdata   <= 8'd0;
    end
  end

  assign link_busy = beat_valid | (beat_count != 3'd0) | request_valid | in_flight | cfg_rvalid;

endmodule
