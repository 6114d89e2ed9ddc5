// Feeder from the link and obstacle buffers to the four tiles.
// For each pose it waits for the kinematics, reads the 8 link capsules and
// then the active obstacles, and broadcasts each word to all tiles. A read
// is issued only while every tile has a credit, so the three-cycle SRAM
// latency and the two register stages to the tiles never need a stall.
// It also arbitrates the link buffer between kinematics writes, its own
// reads and readback reads, in that order.
module cdm_feeder (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         start,
  input  logic [7:0]   pose_done,
  input  logic [7:0]   obstacle_count,
  input  logic         obstacle_bank,
  input  logic         link_bank,
  output logic [3:0]   feeder_pose,
  output logic         obstacle_fault,

  input  logic         link_wr,
  input  logic [5:0]   link_addr,
  input  logic         readback_read,
  input  logic         readback_bank,
  input  logic [5:0]   readback_address,
  output logic         readback_grant,
  output logic [1:0]   link_enable,
  output logic [1:0]   link_write,
  output logic [5:0]   link_address [2],
  input  logic [255:0] link_read_data,

  output logic         obstacle_read,
  output logic [7:0]   obstacle_address,
  input  logic [127:0] obstacle_read_data,

  input  logic [3:0]   feed_ready,
  output logic [1:0]   feed_valid,
  output logic [1:0]   feed_kind,
  output logic [127:0] feed_data [2]
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_POSE,
    LINKS,
    OBSTACLES
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic [7:0] item;
  logic [7:0] last_obstacle;
  logic [2:0] credit [4];
  logic       credits_ok;
  logic       issue;
  logic       link_issue;
  logic       pose_ready;

  assign last_obstacle = (obstacle_count > 8'd128) ? 8'd127 : obstacle_count - 8'd1;
  assign credits_ok    = (credit[0] != 3'd0) & (credit[1] != 3'd0) & (credit[2] != 3'd0) & (credit[3] != 3'd0);
  assign link_issue    = (state == LINKS) & credits_ok & ~link_wr;
  assign issue         = link_issue | ((state == OBSTACLES) & credits_ok);
  assign pose_ready    = (settle == 2'd0) & pose_done[feeder_pose[2:0]];

  // pose_done still holds the last cycle's bits until the kinematics has
  // seen start, so the pose bits are ignored for two cycles after it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state       <= IDLE;
      settle      <= 2'd0;
      feeder_pose <= 4'd0;
      item        <= 8'd0;
    end else if (start) begin
      state       <= WAIT_POSE;
      settle      <= 2'd2;
      feeder_pose <= 4'd0;
      item        <= 8'd0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        WAIT_POSE: begin
          if (feeder_pose[3]) begin
            state <= IDLE;
          end else if (pose_ready && obstacle_count == 8'd0) begin
            feeder_pose <= feeder_pose + 4'd1;
          end else if (pose_ready) begin
            state <= LINKS;
          end
        end
        LINKS: begin
          if (issue) begin
            item <= (item == 8'd7) ? 8'd0 : item + 8'd1;
            if (item == 8'd7) begin
              state <= OBSTACLES;
            end
          end
        end
        OBSTACLES: begin
          if (issue) begin
            item <= (item == last_obstacle) ? 8'd0 : item + 8'd1;
            if (item == last_obstacle) begin
              state       <= WAIT_POSE;
              feeder_pose <= feeder_pose + 4'd1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // credits, four per tile after reset
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!srst_n) begin
        credit[t] <= 3'd4;
      end else begin
        credit[t] <= credit[t] - {2'b0, issue} + {2'b0, feed_ready[t]};
      end
    end
  end

  // link buffer ports
  logic [1:0] readback_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      readback_hit[b]  = readback_read & (readback_bank == b[0]) & ~(link_wr & (link_bank == b[0])) & ~(link_issue & (link_bank == b[0]));
      link_write[b]    = link_wr & (link_bank == b[0]);
      link_enable[b]   = link_write[b] | (link_issue & (link_bank == b[0])) | readback_hit[b];
      if (link_write[b]) begin
        link_address[b] = link_addr;
      end else if (link_issue && link_bank == b[0]) begin
        link_address[b] = {feeder_pose[2:0], item[2:0]};
      end else begin
        link_address[b] = readback_address;
      end
    end
  end

  assign readback_grant = |readback_hit;

  // obstacle buffer port B
  assign obstacle_read    = (state == OBSTACLES) & issue;
  assign obstacle_address = {obstacle_bank, item[6:0]};

  // read tags
  logic [2:0] tag_valid;
  logic [2:0] tag_kind;
  logic [5:0] tag_capsule [3];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind       <= {tag_kind[1:0], state == OBSTACLES};
    tag_capsule[0] <= {feeder_pose[2:0], item[2:0]};
    tag_capsule[1] <= tag_capsule[0];
    tag_capsule[2] <= tag_capsule[1];
  end

  // broadcast register
  logic         broadcast_valid;
  logic         broadcast_kind;
  logic [127:0] broadcast_data;
  logic [127:0] link_word;

  assign link_word = link_bank ? link_read_data[255:128] : link_read_data[127:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_kind  <= 1'b0;
      obstacle_fault  <= 1'b0;
    end else begin
      broadcast_valid <= tag_valid[2];
      broadcast_kind  <= tag_kind[2];
      if (start) begin
        obstacle_fault <= 1'b0;
      end else if (tag_valid[2] && tag_kind[2]) begin
        obstacle_fault <= obstacle_fault | obstacle_read_data[111] | (obstacle_read_data[127:112] != 16'h0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_kind[2]) begin
      broadcast_data <= {16'h0, obstacle_read_data[111:0]};
    end else begin
      broadcast_data <= {10'h0, tag_capsule[2], link_word[111:0]};
    end
  end

  // one more stage for each half of the tile row
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      feed_valid <= 2'b00;
      feed_kind  <= 2'b00;
    end else begin
      feed_valid <= {2{broadcast_valid}};
      feed_kind  <= {2{broadcast_kind}};
    end
  end

  always_ff @(posedge clk) begin
    feed_data[0] <= broadcast_data;
    feed_data[1] <= broadcast_data;
  end

endmodule
