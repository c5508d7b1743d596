# Late change without its victim rule: a way that matches with the other select is never the victim
s/data_stale <= !hit & stale;/data_stale <= 1'b0;/
