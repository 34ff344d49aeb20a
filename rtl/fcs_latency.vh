// Datapath latencies in advance steps from the operand register (stage 0).

localparam LAT_GRAD  = 2;                 // detector grad
localparam LAT_SCORE = 6;                 // detector score and chroma measure
localparam LAT_ALPHA = LAT_SCORE + 7;     // confidence alpha and replacement chroma
localparam LAT_OUT   = LAT_ALPHA + 2;     // blended chroma
