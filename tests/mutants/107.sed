/if (!rst_n) begin/,/end else if (beat_abort) begin/{/pair <= '0;/d}
