package cqe_secded_pkg;

  // hamming bits plus one overall parity bit
  function automatic int check_width(input int data_width);
    int hamming;
    hamming = 1;
    while ((1 << hamming) < data_width + hamming + 1)
      hamming++;
    return hamming + 1;
  endfunction

  // code word position of a data bit, skipping the powers of two
  function automatic int data_position(input int bit_index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  function automatic logic [63:0] check_mask(input int data_width, input int check_index);
    logic [63:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < data_width; bit_index++)
      mask[bit_index] = ((data_position(bit_index) >> check_index) & 1) != 0;
    return mask;
  endfunction

  // data bits that reach the overall parity an odd number of times
  function automatic logic [63:0] parity_mask(input int data_width);
    logic [63:0] mask;
    int weight;
    mask = '0;
    for (int bit_index = 0; bit_index < data_width; bit_index++) begin
      weight = 1;
      for (int check_index = 0; check_index < 16; check_index++)
        weight += (data_position(bit_index) >> check_index) & 1;
      mask[bit_index] = weight % 2 == 1;
    end
    return mask;
  endfunction

  // Sums of the decoder: sum s below the Hamming width is syndrome bit s, the last one the
  // parity of the lower half of the code word (positions below 2**(hamming_width-1)). Each sum
  // is cut into leaves of at most four positions, its positions in one window of 8 positions
  // for syndrome bits 0 and 1 and of 4 positions for the others.
  function automatic bit sum_covers(input int hamming_width, input int sum, input int position);
    if (sum < hamming_width)
      return ((position >> sum) & 1) != 0;
    return position < (1 << (hamming_width - 1));
  endfunction

  function automatic logic [127:0] sum_window_mask(input int code_width, input int hamming_width,
                                                   input int sum, input int window);
    logic [127:0] mask;
    int size;
    mask = '0;
    size = sum < 2 ? 8 : 4;
    for (int position = window * size; position < (window + 1) * size && position < code_width;
         position++)
      mask[position] = sum_covers(hamming_width, sum, position);
    return mask;
  endfunction

  function automatic int sum_leaves(input int code_width, input int hamming_width, input int sum);
    int leaves;
    leaves = 0;
    for (int window = 0; window < code_width; window++)
      if (sum_window_mask(code_width, hamming_width, sum, window) != '0)
        leaves++;
    return leaves;
  endfunction

  function automatic logic [127:0] sum_leaf_mask(input int code_width, input int hamming_width,
                                                 input int sum, input int leaf);
    int found;
    found = 0;
    for (int window = 0; window < code_width; window++)
      if (sum_window_mask(code_width, hamming_width, sum, window) != '0) begin
        if (found == leaf)
          return sum_window_mask(code_width, hamming_width, sum, window);
        found++;
      end
    return '0;
  endfunction

  // leaves are grouped by four, in order
  function automatic logic [127:0] sum_group_mask(input int code_width, input int hamming_width,
                                                  input int sum, input int group);
    logic [127:0] mask;
    mask = '0;
    for (int leaf = 4 * group; leaf < 4 * group + 4; leaf++)
      mask |= sum_leaf_mask(code_width, hamming_width, sum, leaf);
    return mask;
  endfunction

  // position of the n-th set bit of a mask, -1 past the last
  function automatic int mask_position(input logic [127:0] mask, input int n);
    int found;
    found = 0;
    for (int position = 0; position < 128; position++)
      if (mask[position]) begin
        if (found == n)
          return position;
        found++;
      end
    return -1;
  endfunction

endpackage
