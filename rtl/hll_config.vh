// Slice configuration

localparam LANES_PER_PARTITION = 2;
localparam PARTITIONS = 8;

// Sketch banks per partition
localparam BANKS = 4;

// Update queues
localparam FIFO_DEPTH = 16;
localparam READY_RESERVE = 11;
