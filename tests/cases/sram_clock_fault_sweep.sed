/wire         clock_enable = sweep_busy | /{
i\
            reg          sweep_held;\
\
            always @(posedge clk) begin\
                sweep_held <= sweep_busy;\
            end\

s/clock_enable = sweep_busy | /clock_enable = sweep_held | /
}
