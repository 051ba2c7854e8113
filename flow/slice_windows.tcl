# Window, box {llx lly urx ury} in um of the die, register name prefixes.
# Each FFT lane runs west to east through its stages, lane 0 above lane 1, and
# each merge lane sits between the reference macro and the accumulators.
set slice_windows {
  pipe_a_lane0_stage1  {12.16 83.16 21.12 133.16}    {u_pipe_a.g_lane[0].u_lane.source_ u_pipe_a.g_lane[0].u_lane.u_stage1.}
  pipe_a_lane0_stage2  {21.12 83.16 26.16 133.16}    {u_pipe_a.g_lane[0].u_lane.u_stage2.}
  pipe_a_lane0_twiddle {26.16 83.16 31.20 133.16}    {u_pipe_a.g_lane[0].u_lane.u_twiddle.}
  pipe_a_lane0_stage3  {31.20 83.16 36.24 133.16}    {u_pipe_a.g_lane[0].u_lane.u_stage3.}
  pipe_a_lane0_stage4  {36.24 83.16 40.16 133.16}    {u_pipe_a.g_lane[0].u_lane.u_stage4.}
  pipe_a_lane0_reorder {40.16 83.16 54.72 133.16}    {u_pipe_a.g_lane[0].u_lane.u_reorder.}
  pipe_a_lane1_stage1  {12.16 27.16 21.12 77.16}     {u_pipe_a.g_lane[1].u_lane.source_ u_pipe_a.g_lane[1].u_lane.u_stage1.}
  pipe_a_lane1_stage2  {21.12 27.16 26.16 77.16}     {u_pipe_a.g_lane[1].u_lane.u_stage2.}
  pipe_a_lane1_twiddle {26.16 27.16 31.20 77.16}     {u_pipe_a.g_lane[1].u_lane.u_twiddle.}
  pipe_a_lane1_stage3  {31.20 27.16 36.24 77.16}     {u_pipe_a.g_lane[1].u_lane.u_stage3.}
  pipe_a_lane1_stage4  {36.24 27.16 40.16 77.16}     {u_pipe_a.g_lane[1].u_lane.u_stage4.}
  pipe_a_lane1_reorder {40.16 27.16 54.72 77.16}     {u_pipe_a.g_lane[1].u_lane.u_reorder.}
  pipe_b_lane0_stage1  {70.72 83.16 79.68 133.16}    {u_pipe_b.g_lane[0].u_lane.source_ u_pipe_b.g_lane[0].u_lane.u_stage1.}
  pipe_b_lane0_stage2  {79.68 83.16 84.72 133.16}    {u_pipe_b.g_lane[0].u_lane.u_stage2.}
  pipe_b_lane0_twiddle {84.72 83.16 89.76 133.16}    {u_pipe_b.g_lane[0].u_lane.u_twiddle.}
  pipe_b_lane0_stage3  {89.76 83.16 94.80 133.16}    {u_pipe_b.g_lane[0].u_lane.u_stage3.}
  pipe_b_lane0_stage4  {94.80 83.16 98.72 133.16}    {u_pipe_b.g_lane[0].u_lane.u_stage4.}
  pipe_b_lane0_reorder {98.72 83.16 109.92 133.16}   {u_pipe_b.g_lane[0].u_lane.u_reorder.}
  pipe_b_lane1_stage1  {70.72 27.16 79.68 77.16}     {u_pipe_b.g_lane[1].u_lane.source_ u_pipe_b.g_lane[1].u_lane.u_stage1.}
  pipe_b_lane1_stage2  {79.68 27.16 84.72 77.16}     {u_pipe_b.g_lane[1].u_lane.u_stage2.}
  pipe_b_lane1_twiddle {84.72 27.16 89.76 77.16}     {u_pipe_b.g_lane[1].u_lane.u_twiddle.}
  pipe_b_lane1_stage3  {89.76 27.16 94.80 77.16}     {u_pipe_b.g_lane[1].u_lane.u_stage3.}
  pipe_b_lane1_stage4  {94.80 27.16 98.72 77.16}     {u_pipe_b.g_lane[1].u_lane.u_stage4.}
  pipe_b_lane1_reorder {98.72 27.16 109.92 77.16}    {u_pipe_b.g_lane[1].u_lane.u_reorder.}
  merge_lane0          {115.16 80.92 147.36 120.92}  {u_merge.g_lane[0].u_lane.}
  merge_lane1          {115.16 38.92 147.36 78.92}   {u_merge.g_lane[1].u_lane.}
}
