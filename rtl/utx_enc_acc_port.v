// Accumulator read port arbiter

module utx_enc_acc_port (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] acc_req,
    input  wire [3:0] acc_slot,
    input  wire [7:0] acc_row,
    output wire [1:0] acc_grant,
    output wire       stall,
    input  wire       enc_read,
    input  wire [5:0] enc_address,
    output wire       ram_ren,
    output wire [5:0] ram_raddr
);

    reg  last_channel;
    wire own;

    // Framers first, alternating when both ask
    assign acc_grant[0] = acc_req[0] & (~acc_req[1] | last_channel);
    assign acc_grant[1] = acc_req[1] & (~acc_req[0] | ~last_channel);

    // Any framer read holds the encoder for the cycle.
    assign stall = acc_req[0] | acc_req[1];
    assign own   = ~stall;

    assign ram_ren   = stall | enc_read;
    assign ram_raddr = ({6{acc_grant[0]}} & {acc_slot[1:0], acc_row[3:0]})
                     | ({6{acc_grant[1]}} & {acc_slot[3:2], acc_row[7:4]})
                     | ({6{own}} & enc_address);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_channel <= 1'b0;
        end else if (stall) begin
            last_channel <= acc_grant[1];
        end
    end

endmodule
