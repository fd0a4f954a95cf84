// CRC-32 of IEEE 802.3, reflected, bytes least significant bit first
package crc32_pkg;

  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;

  // Register value after a message followed by its own CRC, least significant
  // byte first. Comparing against it avoids extracting the received CRC field.
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  localparam int CRC32_MAX_BYTES = 16;

  // Advance the register over the first `bytes` bytes of data, byte 0 in bits
  // 7..0. The count must be a constant at the call site, so the loop unrolls
  // into one XOR network.
  function automatic logic [31:0] crc32_next(
    input logic [31:0]                  crc,
    input logic [8*CRC32_MAX_BYTES-1:0] data,
    input int                           bytes
  );
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8 * CRC32_MAX_BYTES; i++)
      if (i < 8 * bytes) value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC32_POLY : 32'h0);
    return value;
  endfunction

  // The same step as XOR masks, for logic that must be shallow. Synthesis
  // does not rebalance the bit-serial chain above, so a parallel CRC built
  // from it can come out many LUTs deep. Bit 32*j+i of the state masks says
  // that result bit j takes state bit i, and bit 8*CRC32_MAX_BYTES*j+i of the
  // data masks that it takes data bit i. The masks are flat vectors because
  // some simulators take no array parameters.
  function automatic logic [32*32-1:0] crc32_state_masks(input int bytes);
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_next(32'(1) << i, '0, bytes);
      for (int j = 0; j < 32; j++) masks[32*j + i] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [32*8*CRC32_MAX_BYTES-1:0] crc32_data_masks(input int bytes);
    logic [32*8*CRC32_MAX_BYTES-1:0] masks;
    logic [31:0]                     column;
    masks = '0;
    for (int i = 0; i < 8 * bytes; i++) begin
      column = crc32_next('0, (8*CRC32_MAX_BYTES)'(1) << i, bytes);
      for (int j = 0; j < 32; j++) masks[8*CRC32_MAX_BYTES*j + i] = column[j];
    end
    return masks;
  endfunction

  // Transmitted CRC, to be sent least significant byte first
  function automatic logic [31:0] crc32_final(input logic [31:0] crc);
    return ~crc;
  endfunction

endpackage
