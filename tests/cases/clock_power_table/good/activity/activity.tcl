set "::so::activity(clk)" {1.7e+09 0.5}
set "::so::activity(u_res_buf.u_cg_low.u_icg.ENA)" {1e+06 0.01}
set "::so::activity(u_res_buf.pair_low\[0\]\$_DFF_P_.CLK)" {2e+07 0.01}
set "::so::activity(u_res_buf.pair_low\[0\]\$_DFF_P_.QN)" {1e+06 0.5}
set "::so::activity(u_job_seq.phase\$_DFF_P_.CLK)" {1.7e+09 0.5}
set "::so::activity(u_job_seq.phase\$_DFF_P_.QN)" {8.5e+08 0.5}
