// Envelope queue

module utx_env_queue #(
    parameter ENV_QUEUE_BLOCKS = 9,
    parameter WIDTH            = 103,
    parameter COUNT_BITS       = 5
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [1:0]            write_count,
    input  wire [WIDTH-1:0]      write_entry0,
    input  wire [WIDTH-1:0]      write_entry1,
    input  wire [1:0]            read_count,
    output wire [WIDTH-1:0]      read_entry0,
    output wire [WIDTH-1:0]      read_entry1,
    output reg  [COUNT_BITS-1:0] level,
    output reg  [COUNT_BITS-1:0] free
);

    localparam integer LAST_INDEX = ENV_QUEUE_BLOCKS - 1;
    localparam integer SIZE_COUNT = ENV_QUEUE_BLOCKS;
    localparam [COUNT_BITS-1:0] LAST = LAST_INDEX[COUNT_BITS-1:0];
    localparam [COUNT_BITS-1:0] SIZE = SIZE_COUNT[COUNT_BITS-1:0];

    reg [WIDTH-1:0] entry [0:ENV_QUEUE_BLOCKS-1];

    // pointers and their successors
    reg [COUNT_BITS-1:0] write_ptr;
    reg [COUNT_BITS-1:0] write_next;
    reg [COUNT_BITS-1:0] read_ptr;
    reg [COUNT_BITS-1:0] read_next;
    reg [COUNT_BITS-1:0] read_third;
    reg [COUNT_BITS-1:0] read_fourth;

    wire [COUNT_BITS-1:0] write_after = (write_next == LAST) ? {COUNT_BITS{1'b0}} : write_next + 1'b1;
    wire [COUNT_BITS-1:0] read_fifth = (read_fourth == LAST) ? {COUNT_BITS{1'b0}} : read_fourth + 1'b1;
    wire [COUNT_BITS-1:0] read_sixth = (read_fifth == LAST) ? {COUNT_BITS{1'b0}} : read_fifth + 1'b1;
    wire [COUNT_BITS-1:0] write_ptr_new = (write_count == 2'd2) ? write_after : (write_count == 2'd1) ? write_next : write_ptr;
    wire [COUNT_BITS-1:0] level_new = level + {{(COUNT_BITS-2){1'b0}}, write_count} - {{(COUNT_BITS-2){1'b0}}, read_count};

    // and-or read multiplexers
    reg [WIDTH-1:0] read_data0;
    reg [WIDTH-1:0] read_data1;


    always @(*) begin
        read_data0 = {WIDTH{1'b0}};
        read_data1 = {WIDTH{1'b0}};
        for (int j = 0; j < ENV_QUEUE_BLOCKS; j = j + 1) begin
            read_data0 = read_data0 | (entry[j] & {WIDTH{read_ptr == j[COUNT_BITS-1:0]}});
            read_data1 = read_data1 | (entry[j] & {WIDTH{read_next == j[COUNT_BITS-1:0]}});
        end
    end

    assign read_entry0 = read_data0;
    assign read_entry1 = read_data1;

    genvar k;
    generate
        for (k = 0; k < ENV_QUEUE_BLOCKS; k = k + 1) begin : g_entry
            always @(posedge clk) begin
                if ((write_count != 2'd0) && (write_ptr == k)) begin
                    entry[k] <= write_entry0;
                end else if ((write_count == 2'd2) && (write_next == k)) begin
                    entry[k] <= write_entry1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {COUNT_BITS{1'b0}};
            write_next <= {{(COUNT_BITS-1){1'b0}}, 1'b1};
            read_ptr <= {COUNT_BITS{1'b0}};
            read_next <= {{(COUNT_BITS-1){1'b0}}, 1'b1};
            read_third <= {{(COUNT_BITS-2){1'b0}}, 2'd2};
            read_fourth <= {{(COUNT_BITS-2){1'b0}}, 2'd3};
            level <= {COUNT_BITS{1'b0}};
            free <= SIZE;
        end else begin
            write_ptr <= write_ptr_new;
            write_next <= (write_ptr_new == LAST) ? {COUNT_BITS{1'b0}} : write_ptr_new + 1'b1;
            // successors kept ahead, so the read count only selects
            if (read_count == 2'd2) begin
                read_ptr <= read_third;
                read_next <= read_fourth;
                read_third <= read_fifth;
                read_fourth <= read_sixth;
            end else if (read_count == 2'd1) begin
                read_ptr <= read_next;
                read_next <= read_third;
                read_third <= read_fourth;
                read_fourth <= read_fifth;
            end
            level <= level_new;
            free <= SIZE - level_new;
        end
    end

endmodule
