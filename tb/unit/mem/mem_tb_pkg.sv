// Shared helpers of the memory unit testbench.
package mem_tb_pkg;

  // Contents of a word the testbench never wrote
  function automatic logic [31:0] initial_word(input int word);
    return (32'(word) * 32'h9E37_79B1) ^ 32'h5A5A_5A5A;
  endfunction

  // Data of word i of a named pattern
  function automatic logic [31:0] pattern_word(input int pattern, input int i);
    return {8'(pattern), 8'(pattern * 7 + 1), 16'(i)};
  endfunction

endpackage
