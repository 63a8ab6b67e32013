// Bench picture content

// A source pixel is a hash of its link, its frame number and its position.
// With a block size above 1 every pixel of a block is equal, so a box mean
// of any span up to the block size gives the block's value exactly.
function automatic logic [7:0] picture_pixel(int link, int frame, int line, int column, int block_log2);
    logic [31:0] value;
    value = (32'(link) * 32'h9E3779B1) ^ (32'(frame) * 32'h85EBCA77)
            ^ (32'(line >> block_log2) * 32'hC2B2AE3D) ^ (32'(column >> block_log2) * 32'h27D4EB2F);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 13);
    return value[7:0];
endfunction
