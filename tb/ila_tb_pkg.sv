package ila_tb_pkg;

  localparam int FRAME_WORDS = 129;

  // integer mixer for stimulus and peer bins
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // bins that a bench peer sends for its own window
  function automatic logic [31:0] peer_bin(input int source, input int window, input int index);
    return mix({source[2:0], window[15:0], index[8:0], 4'h5});
  endfunction

  function automatic logic [63:0] frame_header(input int source, input int hop, input int window,
                                               input int position, input int start);
    logic [63:0] header;
    header = '0;
    header[63:61] = source[2:0];
    header[60:58] = hop[2:0];
    header[57:42] = window[15:0];
    header[41:18] = position[23:0];
    header[17:8] = start[9:0];
    return header;
  endfunction

  class ila_tb_frame;
    logic [63:0] words[$];
    longint first_cycle;
    longint last_cycle;
    bit good;
    bit forwardable;
    bit forwarded;

    // sent without last on its final word, and with the sender silent after given words
    bit cut;
    int pause_after[int];

    function int source();
      return int'(words[0][63:61]);
    endfunction

    function int hop();
      return int'(words[0][60:58]);
    endfunction

    function int window();
      return int'(words[0][57:42]);
    endfunction

    function int position();
      return int'(words[0][41:18]);
    endfunction

    function int start();
      return int'(words[0][17:8]);
    endfunction
  endclass

endpackage
