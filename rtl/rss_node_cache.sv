// Node cache: two buffers of 64 nodes, each a low and a high 64x256 SRAM.
// A node request is registered, reads both halves of every loaded buffer in
// the next cycle and answers three cycles after it arrived, whatever the state:
// the valid bit is a plain delay line without reset. A buffer that is filling
// is written by node beats instead (even beats to the low half); it is never
// read, because a request hits only a loaded buffer.

module rss_node_cache (
  input  logic clock,
  input  logic reset,

  // node port
  input  logic node_req_valid,
  input  logic [7:0] node_req_treelet,
  input  logic [5:0] node_req_index,
  output logic node_rsp_valid,
  output logic node_rsp_hit,
  output logic [511:0] node_rsp_data,

  // registered request, for the release count
  output logic request_valid,
  output logic [7:0] request_treelet,

  // buffers
  input  logic [1:0][1:0] buffer_state,
  input  logic [1:0][7:0] buffer_tag,
  input  logic [1:0][6:0] fill_count,

  // node beats
  input  logic fill_valid,
  input  logic fill_buffer,
  input  logic [255:0] fill_data,

  // SRAMs: index 0 buffer A low, 1 A high, 2 B low, 3 B high
  output logic [3:0] node_ce,
  output logic [3:0] node_we,
  output logic [3:0][5:0] node_address,
  output logic [3:0][255:0] node_write_data,
  input  logic [3:0][255:0] node_read_data
);

  localparam logic [1:0] BUFFER_LOADED = 2'd2;

  logic [5:0] request_index;
  logic [1:0] request_hit;
  logic [1:0] writing;
  logic valid_stage2;
  logic [1:0] hit_stage2;
  logic write_valid;
  logic write_buffer;
  logic [6:0] write_beat;
  logic [255:0] write_data;

  // request register, valid without reset
  always_ff @(posedge clock) begin
    request_valid <= node_req_valid;
    request_treelet <= node_req_treelet;
    request_index <= node_req_index;
  end

  // node beat register
  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (fill_valid) begin
      write_buffer <= fill_buffer;
      write_beat <= fill_count[fill_buffer];
      write_data <= fill_data;
    end
  end

  // SRAM access: reads on loaded buffers, beat writes on the filling one.
  // The last beat is written in the first cycle of the loaded state, so a
  // request in that cycle misses.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      writing[buffer] = write_valid && write_buffer == 1'(buffer);
      request_hit[buffer] = buffer_state[buffer] == BUFFER_LOADED
                            && !writing[buffer]
                            && buffer_tag[buffer] == request_treelet;
      for (int half = 0; half < 2; half++) begin
        if (buffer_state[buffer] == BUFFER_LOADED && !writing[buffer]) begin
          node_ce[2 * buffer + half] = request_valid;
          node_we[2 * buffer + half] = 1'b0;
          node_address[2 * buffer + half] = request_index;
        end else begin
          node_ce[2 * buffer + half] = writing[buffer] && write_beat[0] == 1'(half);
          node_we[2 * buffer + half] = 1'b1;
          node_address[2 * buffer + half] = write_beat[6:1];
        end
        node_write_data[2 * buffer + half] = write_data;
      end
    end
  end

  // hit stage
  always_ff @(posedge clock) begin
    valid_stage2 <= request_valid;
    node_rsp_valid <= valid_stage2;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hit_stage2 <= '0;
    end else begin
      hit_stage2 <= request_valid ? request_hit : 2'b00;
    end
  end

  // response register
  always_ff @(posedge clock) begin
    if (reset) begin
      node_rsp_hit <= 1'b0;
      node_rsp_data <= '0;
    end else begin
      node_rsp_hit <= hit_stage2 != 2'b00;
      if (hit_stage2[0]) begin
        node_rsp_data <= {node_read_data[1], node_read_data[0]};
      end else if (hit_stage2[1]) begin
        node_rsp_data <= {node_read_data[3], node_read_data[2]};
      end else begin
        node_rsp_data <= '0;
      end
    end
  end

endmodule
