# Feed points of the chip's grid on the top's M7 straps
# Written by scripts/feed_points.tcl from 6_final.odb. Run it again whenever the M7 straps move.

[power.sources]
VDD = [
  ["M7", 4.528, 5.400], ["M7", 4.528, 16.200], ["M7", 4.528, 27.000], ["M7", 4.528, 37.800], ["M7", 4.528, 48.600], ["M7", 4.528, 59.400], ["M7", 4.528, 70.200], ["M7", 4.528, 81.000], ["M7", 4.528, 91.800], ["M7", 4.528, 102.600],
  ["M7", 9.928, 5.400], ["M7", 9.928, 16.200], ["M7", 9.928, 27.000], ["M7", 9.928, 37.800], ["M7", 9.928, 48.600], ["M7", 9.928, 59.400], ["M7", 9.928, 70.200], ["M7", 9.928, 81.000], ["M7", 9.928, 91.800], ["M7", 9.928, 102.600],
  ["M7", 15.328, 5.400], ["M7", 15.328, 16.200], ["M7", 15.328, 27.000], ["M7", 15.328, 37.800], ["M7", 15.328, 48.600], ["M7", 15.328, 59.400], ["M7", 15.328, 70.200], ["M7", 15.328, 81.000], ["M7", 15.328, 91.800], ["M7", 15.328, 102.600],
  ["M7", 20.728, 5.400], ["M7", 20.728, 16.200], ["M7", 20.728, 27.000], ["M7", 20.728, 37.800], ["M7", 20.728, 48.600], ["M7", 20.728, 59.400], ["M7", 20.728, 70.200], ["M7", 20.728, 81.000], ["M7", 20.728, 91.800], ["M7", 20.728, 102.600],
  ["M7", 26.128, 5.400], ["M7", 26.128, 16.200], ["M7", 26.128, 27.000], ["M7", 26.128, 37.800], ["M7", 26.128, 48.600], ["M7", 26.128, 59.400], ["M7", 26.128, 70.200], ["M7", 26.128, 81.000], ["M7", 26.128, 91.800], ["M7", 26.128, 102.600],
  ["M7", 31.528, 5.400], ["M7", 31.528, 16.200], ["M7", 31.528, 27.000], ["M7", 31.528, 37.800], ["M7", 31.528, 48.600], ["M7", 31.528, 59.400], ["M7", 31.528, 70.200], ["M7", 31.528, 81.000], ["M7", 31.528, 91.800], ["M7", 31.528, 102.600],
  ["M7", 36.928, 5.400], ["M7", 36.928, 16.200], ["M7", 36.928, 27.000], ["M7", 36.928, 37.800], ["M7", 36.928, 48.600], ["M7", 36.928, 59.400], ["M7", 36.928, 70.200], ["M7", 36.928, 81.000], ["M7", 36.928, 91.800], ["M7", 36.928, 102.600],
  ["M7", 42.328, 5.400], ["M7", 42.328, 16.200], ["M7", 42.328, 27.000], ["M7", 42.328, 37.800], ["M7", 42.328, 48.600], ["M7", 42.328, 59.400], ["M7", 42.328, 70.200], ["M7", 42.328, 81.000], ["M7", 42.328, 91.800], ["M7", 42.328, 102.600],
  ["M7", 47.728, 5.400], ["M7", 47.728, 16.200], ["M7", 47.728, 27.000], ["M7", 47.728, 37.800], ["M7", 47.728, 48.600], ["M7", 47.728, 59.400], ["M7", 47.728, 70.200], ["M7", 47.728, 81.000], ["M7", 47.728, 91.800], ["M7", 47.728, 102.600],
  ["M7", 53.128, 5.400], ["M7", 53.128, 16.200], ["M7", 53.128, 27.000], ["M7", 53.128, 37.800], ["M7", 53.128, 48.600], ["M7", 53.128, 59.400], ["M7", 53.128, 70.200], ["M7", 53.128, 81.000], ["M7", 53.128, 91.800], ["M7", 53.128, 102.600],
  ["M7", 58.528, 5.400], ["M7", 58.528, 16.200], ["M7", 58.528, 27.000], ["M7", 58.528, 37.800], ["M7", 58.528, 48.600], ["M7", 58.528, 59.400], ["M7", 58.528, 70.200], ["M7", 58.528, 81.000], ["M7", 58.528, 91.800], ["M7", 58.528, 102.600],
  ["M7", 63.928, 5.400], ["M7", 63.928, 16.200], ["M7", 63.928, 27.000], ["M7", 63.928, 37.800], ["M7", 63.928, 48.600], ["M7", 63.928, 59.400], ["M7", 63.928, 70.200], ["M7", 63.928, 81.000], ["M7", 63.928, 91.800], ["M7", 63.928, 102.600],
  ["M7", 69.328, 5.400], ["M7", 69.328, 16.200], ["M7", 69.328, 27.000], ["M7", 69.328, 37.800], ["M7", 69.328, 48.600], ["M7", 69.328, 59.400], ["M7", 69.328, 70.200], ["M7", 69.328, 81.000], ["M7", 69.328, 91.800], ["M7", 69.328, 102.600],
  ["M7", 74.728, 5.400], ["M7", 74.728, 16.200], ["M7", 74.728, 27.000], ["M7", 74.728, 37.800], ["M7", 74.728, 48.600], ["M7", 74.728, 59.400], ["M7", 74.728, 70.200], ["M7", 74.728, 81.000], ["M7", 74.728, 91.800], ["M7", 74.728, 102.600],
  ["M7", 80.128, 5.400], ["M7", 80.128, 16.200], ["M7", 80.128, 27.000], ["M7", 80.128, 37.800], ["M7", 80.128, 48.600], ["M7", 80.128, 59.400], ["M7", 80.128, 70.200], ["M7", 80.128, 81.000], ["M7", 80.128, 91.800], ["M7", 80.128, 102.600],
  ["M7", 85.528, 5.400], ["M7", 85.528, 16.200], ["M7", 85.528, 27.000], ["M7", 85.528, 37.800], ["M7", 85.528, 48.600], ["M7", 85.528, 59.400], ["M7", 85.528, 70.200], ["M7", 85.528, 81.000], ["M7", 85.528, 91.800], ["M7", 85.528, 102.600],
  ["M7", 90.928, 5.400], ["M7", 90.928, 16.200], ["M7", 90.928, 27.000], ["M7", 90.928, 37.800], ["M7", 90.928, 48.600], ["M7", 90.928, 59.400], ["M7", 90.928, 70.200], ["M7", 90.928, 81.000], ["M7", 90.928, 91.800], ["M7", 90.928, 102.600],
  ["M7", 96.328, 5.400], ["M7", 96.328, 16.200], ["M7", 96.328, 27.000], ["M7", 96.328, 37.800], ["M7", 96.328, 48.600], ["M7", 96.328, 59.400], ["M7", 96.328, 70.200], ["M7", 96.328, 81.000], ["M7", 96.328, 91.800], ["M7", 96.328, 102.600],
  ["M7", 101.728, 5.400], ["M7", 101.728, 16.200], ["M7", 101.728, 27.000], ["M7", 101.728, 37.800], ["M7", 101.728, 48.600], ["M7", 101.728, 59.400], ["M7", 101.728, 70.200], ["M7", 101.728, 81.000], ["M7", 101.728, 91.800], ["M7", 101.728, 102.600],
  ["M7", 107.128, 5.400], ["M7", 107.128, 16.200], ["M7", 107.128, 27.000], ["M7", 107.128, 37.800], ["M7", 107.128, 48.600], ["M7", 107.128, 59.400], ["M7", 107.128, 70.200], ["M7", 107.128, 81.000], ["M7", 107.128, 91.800], ["M7", 107.128, 102.600],
  ["M7", 112.528, 5.400], ["M7", 112.528, 16.200], ["M7", 112.528, 27.000], ["M7", 112.528, 37.800], ["M7", 112.528, 48.600], ["M7", 112.528, 59.400], ["M7", 112.528, 70.200], ["M7", 112.528, 81.000], ["M7", 112.528, 91.800], ["M7", 112.528, 102.600],
  ["M7", 117.928, 5.400], ["M7", 117.928, 16.200], ["M7", 117.928, 27.000], ["M7", 117.928, 37.800], ["M7", 117.928, 48.600], ["M7", 117.928, 59.400], ["M7", 117.928, 70.200], ["M7", 117.928, 81.000], ["M7", 117.928, 91.800], ["M7", 117.928, 102.600],
  ["M7", 123.328, 5.400], ["M7", 123.328, 16.200], ["M7", 123.328, 27.000], ["M7", 123.328, 37.800], ["M7", 123.328, 48.600], ["M7", 123.328, 59.400], ["M7", 123.328, 70.200], ["M7", 123.328, 81.000], ["M7", 123.328, 91.800], ["M7", 123.328, 102.600],
  ["M7", 128.728, 5.400], ["M7", 128.728, 16.200], ["M7", 128.728, 27.000], ["M7", 128.728, 37.800], ["M7", 128.728, 48.600], ["M7", 128.728, 59.400], ["M7", 128.728, 70.200], ["M7", 128.728, 81.000], ["M7", 128.728, 91.800], ["M7", 128.728, 102.600],
  ["M7", 134.128, 5.400], ["M7", 134.128, 16.200], ["M7", 134.128, 27.000], ["M7", 134.128, 37.800], ["M7", 134.128, 48.600], ["M7", 134.128, 59.400], ["M7", 134.128, 70.200], ["M7", 134.128, 81.000], ["M7", 134.128, 91.800], ["M7", 134.128, 102.600],
  ["M7", 139.528, 5.400], ["M7", 139.528, 16.200], ["M7", 139.528, 27.000], ["M7", 139.528, 37.800], ["M7", 139.528, 48.600], ["M7", 139.528, 59.400], ["M7", 139.528, 70.200], ["M7", 139.528, 81.000], ["M7", 139.528, 91.800], ["M7", 139.528, 102.600],
  ["M7", 144.928, 5.400], ["M7", 144.928, 16.200], ["M7", 144.928, 27.000], ["M7", 144.928, 37.800], ["M7", 144.928, 48.600], ["M7", 144.928, 59.400], ["M7", 144.928, 70.200], ["M7", 144.928, 81.000], ["M7", 144.928, 91.800], ["M7", 144.928, 102.600],
  ["M7", 150.328, 5.400], ["M7", 150.328, 16.200], ["M7", 150.328, 27.000], ["M7", 150.328, 37.800], ["M7", 150.328, 48.600], ["M7", 150.328, 59.400], ["M7", 150.328, 70.200], ["M7", 150.328, 81.000], ["M7", 150.328, 91.800], ["M7", 150.328, 102.600],
  ["M7", 155.728, 5.400], ["M7", 155.728, 16.200], ["M7", 155.728, 27.000], ["M7", 155.728, 37.800], ["M7", 155.728, 48.600], ["M7", 155.728, 59.400], ["M7", 155.728, 70.200], ["M7", 155.728, 81.000], ["M7", 155.728, 91.800], ["M7", 155.728, 102.600],
  ["M7", 161.128, 5.400], ["M7", 161.128, 16.200], ["M7", 161.128, 27.000], ["M7", 161.128, 37.800], ["M7", 161.128, 48.600], ["M7", 161.128, 59.400], ["M7", 161.128, 70.200], ["M7", 161.128, 81.000], ["M7", 161.128, 91.800], ["M7", 161.128, 102.600],
  ["M7", 166.528, 5.400], ["M7", 166.528, 16.200], ["M7", 166.528, 27.000], ["M7", 166.528, 37.800], ["M7", 166.528, 48.600], ["M7", 166.528, 59.400], ["M7", 166.528, 70.200], ["M7", 166.528, 81.000], ["M7", 166.528, 91.800], ["M7", 166.528, 102.600],
  ["M7", 171.928, 5.400], ["M7", 171.928, 16.200], ["M7", 171.928, 27.000], ["M7", 171.928, 37.800], ["M7", 171.928, 48.600], ["M7", 171.928, 59.400], ["M7", 171.928, 70.200], ["M7", 171.928, 81.000], ["M7", 171.928, 91.800], ["M7", 171.928, 102.600],
  ["M7", 177.328, 5.400], ["M7", 177.328, 16.200], ["M7", 177.328, 27.000], ["M7", 177.328, 37.800], ["M7", 177.328, 48.600], ["M7", 177.328, 59.400], ["M7", 177.328, 70.200], ["M7", 177.328, 81.000], ["M7", 177.328, 91.800], ["M7", 177.328, 102.600],
  ["M7", 182.728, 5.400], ["M7", 182.728, 16.200], ["M7", 182.728, 27.000], ["M7", 182.728, 37.800], ["M7", 182.728, 48.600], ["M7", 182.728, 59.400], ["M7", 182.728, 70.200], ["M7", 182.728, 81.000], ["M7", 182.728, 91.800], ["M7", 182.728, 102.600],
  ["M7", 188.128, 5.400], ["M7", 188.128, 16.200], ["M7", 188.128, 27.000], ["M7", 188.128, 37.800], ["M7", 188.128, 48.600], ["M7", 188.128, 59.400], ["M7", 188.128, 70.200], ["M7", 188.128, 81.000], ["M7", 188.128, 91.800], ["M7", 188.128, 102.600],
  ["M7", 193.528, 5.400], ["M7", 193.528, 16.200], ["M7", 193.528, 27.000], ["M7", 193.528, 37.800], ["M7", 193.528, 48.600], ["M7", 193.528, 59.400], ["M7", 193.528, 70.200], ["M7", 193.528, 81.000], ["M7", 193.528, 91.800], ["M7", 193.528, 102.600],
  ["M7", 198.928, 5.400], ["M7", 198.928, 16.200], ["M7", 198.928, 27.000], ["M7", 198.928, 37.800], ["M7", 198.928, 48.600], ["M7", 198.928, 59.400], ["M7", 198.928, 70.200], ["M7", 198.928, 81.000], ["M7", 198.928, 91.800], ["M7", 198.928, 102.600],
  ["M7", 204.328, 5.400], ["M7", 204.328, 16.200], ["M7", 204.328, 27.000], ["M7", 204.328, 37.800], ["M7", 204.328, 48.600], ["M7", 204.328, 59.400], ["M7", 204.328, 70.200], ["M7", 204.328, 81.000], ["M7", 204.328, 91.800], ["M7", 204.328, 102.600],
  ["M7", 209.728, 5.400], ["M7", 209.728, 16.200], ["M7", 209.728, 27.000], ["M7", 209.728, 37.800], ["M7", 209.728, 48.600], ["M7", 209.728, 59.400], ["M7", 209.728, 70.200], ["M7", 209.728, 81.000], ["M7", 209.728, 91.800], ["M7", 209.728, 102.600],
  ["M7", 215.128, 5.400], ["M7", 215.128, 16.200], ["M7", 215.128, 27.000], ["M7", 215.128, 37.800], ["M7", 215.128, 48.600], ["M7", 215.128, 59.400], ["M7", 215.128, 70.200], ["M7", 215.128, 81.000], ["M7", 215.128, 91.800], ["M7", 215.128, 102.600],
  ["M7", 220.528, 5.400], ["M7", 220.528, 16.200], ["M7", 220.528, 27.000], ["M7", 220.528, 37.800], ["M7", 220.528, 48.600], ["M7", 220.528, 59.400], ["M7", 220.528, 70.200], ["M7", 220.528, 81.000], ["M7", 220.528, 91.800], ["M7", 220.528, 102.600],
  ["M7", 225.928, 5.400], ["M7", 225.928, 16.200], ["M7", 225.928, 27.000], ["M7", 225.928, 37.800], ["M7", 225.928, 48.600], ["M7", 225.928, 59.400], ["M7", 225.928, 70.200], ["M7", 225.928, 81.000], ["M7", 225.928, 91.800], ["M7", 225.928, 102.600],
  ["M7", 231.328, 5.400], ["M7", 231.328, 16.200], ["M7", 231.328, 27.000], ["M7", 231.328, 37.800], ["M7", 231.328, 48.600], ["M7", 231.328, 59.400], ["M7", 231.328, 70.200], ["M7", 231.328, 81.000], ["M7", 231.328, 91.800], ["M7", 231.328, 102.600],
  ["M7", 236.728, 5.400], ["M7", 236.728, 16.200], ["M7", 236.728, 27.000], ["M7", 236.728, 37.800], ["M7", 236.728, 48.600], ["M7", 236.728, 59.400], ["M7", 236.728, 70.200], ["M7", 236.728, 81.000], ["M7", 236.728, 91.800], ["M7", 236.728, 102.600],
  ["M7", 242.128, 5.400], ["M7", 242.128, 16.200], ["M7", 242.128, 27.000], ["M7", 242.128, 37.800], ["M7", 242.128, 48.600], ["M7", 242.128, 59.400], ["M7", 242.128, 70.200], ["M7", 242.128, 81.000], ["M7", 242.128, 91.800], ["M7", 242.128, 102.600],
  ["M7", 247.528, 5.400], ["M7", 247.528, 16.200], ["M7", 247.528, 27.000], ["M7", 247.528, 37.800], ["M7", 247.528, 48.600], ["M7", 247.528, 59.400], ["M7", 247.528, 70.200], ["M7", 247.528, 81.000], ["M7", 247.528, 91.800], ["M7", 247.528, 102.600],
  ["M7", 252.928, 5.400], ["M7", 252.928, 16.200], ["M7", 252.928, 27.000], ["M7", 252.928, 37.800], ["M7", 252.928, 48.600], ["M7", 252.928, 59.400], ["M7", 252.928, 70.200], ["M7", 252.928, 81.000], ["M7", 252.928, 91.800], ["M7", 252.928, 102.600],
  ["M7", 258.328, 5.400], ["M7", 258.328, 16.200], ["M7", 258.328, 27.000], ["M7", 258.328, 37.800], ["M7", 258.328, 48.600], ["M7", 258.328, 59.400], ["M7", 258.328, 70.200], ["M7", 258.328, 81.000], ["M7", 258.328, 91.800], ["M7", 258.328, 102.600],
  ["M7", 263.728, 5.400], ["M7", 263.728, 16.200], ["M7", 263.728, 27.000], ["M7", 263.728, 37.800], ["M7", 263.728, 48.600], ["M7", 263.728, 59.400], ["M7", 263.728, 70.200], ["M7", 263.728, 81.000], ["M7", 263.728, 91.800], ["M7", 263.728, 102.600],
  ["M7", 269.128, 5.400], ["M7", 269.128, 16.200], ["M7", 269.128, 27.000], ["M7", 269.128, 37.800], ["M7", 269.128, 48.600], ["M7", 269.128, 59.400], ["M7", 269.128, 70.200], ["M7", 269.128, 81.000], ["M7", 269.128, 91.800], ["M7", 269.128, 102.600],
  ["M7", 274.528, 5.400], ["M7", 274.528, 16.200], ["M7", 274.528, 27.000], ["M7", 274.528, 37.800], ["M7", 274.528, 48.600], ["M7", 274.528, 59.400], ["M7", 274.528, 70.200], ["M7", 274.528, 81.000], ["M7", 274.528, 91.800], ["M7", 274.528, 102.600],
  ["M7", 279.928, 5.400], ["M7", 279.928, 16.200], ["M7", 279.928, 27.000], ["M7", 279.928, 37.800], ["M7", 279.928, 48.600], ["M7", 279.928, 59.400], ["M7", 279.928, 70.200], ["M7", 279.928, 81.000], ["M7", 279.928, 91.800], ["M7", 279.928, 102.600],
  ["M7", 285.328, 5.400], ["M7", 285.328, 16.200], ["M7", 285.328, 27.000], ["M7", 285.328, 37.800], ["M7", 285.328, 48.600], ["M7", 285.328, 59.400], ["M7", 285.328, 70.200], ["M7", 285.328, 81.000], ["M7", 285.328, 91.800], ["M7", 285.328, 102.600],
  ["M7", 290.728, 5.400], ["M7", 290.728, 16.200], ["M7", 290.728, 27.000], ["M7", 290.728, 37.800], ["M7", 290.728, 48.600], ["M7", 290.728, 59.400], ["M7", 290.728, 70.200], ["M7", 290.728, 81.000], ["M7", 290.728, 91.800], ["M7", 290.728, 102.600],
  ["M7", 296.128, 5.400], ["M7", 296.128, 16.200], ["M7", 296.128, 27.000], ["M7", 296.128, 37.800], ["M7", 296.128, 48.600], ["M7", 296.128, 59.400], ["M7", 296.128, 70.200], ["M7", 296.128, 81.000], ["M7", 296.128, 91.800], ["M7", 296.128, 102.600],
  ["M7", 301.528, 5.400], ["M7", 301.528, 16.200], ["M7", 301.528, 27.000], ["M7", 301.528, 37.800], ["M7", 301.528, 48.600], ["M7", 301.528, 59.400], ["M7", 301.528, 70.200], ["M7", 301.528, 81.000], ["M7", 301.528, 91.800], ["M7", 301.528, 102.600],
  ["M7", 306.928, 5.400], ["M7", 306.928, 16.200], ["M7", 306.928, 27.000], ["M7", 306.928, 37.800], ["M7", 306.928, 48.600], ["M7", 306.928, 59.400], ["M7", 306.928, 70.200], ["M7", 306.928, 81.000], ["M7", 306.928, 91.800], ["M7", 306.928, 102.600],
  ["M7", 312.328, 5.400], ["M7", 312.328, 16.200], ["M7", 312.328, 27.000], ["M7", 312.328, 37.800], ["M7", 312.328, 48.600], ["M7", 312.328, 59.400], ["M7", 312.328, 70.200], ["M7", 312.328, 81.000], ["M7", 312.328, 91.800], ["M7", 312.328, 102.600],
  ["M7", 317.728, 5.400], ["M7", 317.728, 16.200], ["M7", 317.728, 27.000], ["M7", 317.728, 37.800], ["M7", 317.728, 48.600], ["M7", 317.728, 59.400], ["M7", 317.728, 70.200], ["M7", 317.728, 81.000], ["M7", 317.728, 91.800], ["M7", 317.728, 102.600],
  ["M7", 323.128, 5.400], ["M7", 323.128, 16.200], ["M7", 323.128, 27.000], ["M7", 323.128, 37.800], ["M7", 323.128, 48.600], ["M7", 323.128, 59.400], ["M7", 323.128, 70.200], ["M7", 323.128, 81.000], ["M7", 323.128, 91.800], ["M7", 323.128, 102.600],
  ["M7", 328.528, 5.400], ["M7", 328.528, 16.200], ["M7", 328.528, 27.000], ["M7", 328.528, 37.800], ["M7", 328.528, 48.600], ["M7", 328.528, 59.400], ["M7", 328.528, 70.200], ["M7", 328.528, 81.000], ["M7", 328.528, 91.800], ["M7", 328.528, 102.600],
  ["M7", 333.928, 5.400], ["M7", 333.928, 16.200], ["M7", 333.928, 27.000], ["M7", 333.928, 37.800], ["M7", 333.928, 48.600], ["M7", 333.928, 59.400], ["M7", 333.928, 70.200], ["M7", 333.928, 81.000], ["M7", 333.928, 91.800], ["M7", 333.928, 102.600],
  ["M7", 339.328, 5.400], ["M7", 339.328, 16.200], ["M7", 339.328, 27.000], ["M7", 339.328, 37.800], ["M7", 339.328, 48.600], ["M7", 339.328, 59.400], ["M7", 339.328, 70.200], ["M7", 339.328, 81.000], ["M7", 339.328, 91.800], ["M7", 339.328, 102.600],
  ["M7", 344.728, 5.400], ["M7", 344.728, 16.200], ["M7", 344.728, 27.000], ["M7", 344.728, 37.800], ["M7", 344.728, 48.600], ["M7", 344.728, 59.400], ["M7", 344.728, 70.200], ["M7", 344.728, 81.000], ["M7", 344.728, 91.800], ["M7", 344.728, 102.600],
  ["M7", 350.128, 5.400], ["M7", 350.128, 16.200], ["M7", 350.128, 27.000], ["M7", 350.128, 37.800], ["M7", 350.128, 48.600], ["M7", 350.128, 59.400], ["M7", 350.128, 70.200], ["M7", 350.128, 81.000], ["M7", 350.128, 91.800], ["M7", 350.128, 102.600],
  ["M7", 355.528, 5.400], ["M7", 355.528, 16.200], ["M7", 355.528, 27.000], ["M7", 355.528, 37.800], ["M7", 355.528, 48.600], ["M7", 355.528, 59.400], ["M7", 355.528, 70.200], ["M7", 355.528, 81.000], ["M7", 355.528, 91.800], ["M7", 355.528, 102.600],
  ["M7", 360.928, 5.400], ["M7", 360.928, 16.200], ["M7", 360.928, 27.000], ["M7", 360.928, 37.800], ["M7", 360.928, 48.600], ["M7", 360.928, 59.400], ["M7", 360.928, 70.200], ["M7", 360.928, 81.000], ["M7", 360.928, 91.800], ["M7", 360.928, 102.600],
  ["M7", 366.328, 5.400], ["M7", 366.328, 16.200], ["M7", 366.328, 27.000], ["M7", 366.328, 37.800], ["M7", 366.328, 48.600], ["M7", 366.328, 59.400], ["M7", 366.328, 70.200], ["M7", 366.328, 81.000], ["M7", 366.328, 91.800], ["M7", 366.328, 102.600],
  ["M7", 371.728, 5.400], ["M7", 371.728, 16.200], ["M7", 371.728, 27.000], ["M7", 371.728, 37.800], ["M7", 371.728, 48.600], ["M7", 371.728, 59.400], ["M7", 371.728, 70.200], ["M7", 371.728, 81.000], ["M7", 371.728, 91.800], ["M7", 371.728, 102.600],
  ["M7", 377.128, 5.400], ["M7", 377.128, 16.200], ["M7", 377.128, 27.000], ["M7", 377.128, 37.800], ["M7", 377.128, 48.600], ["M7", 377.128, 59.400], ["M7", 377.128, 70.200], ["M7", 377.128, 81.000], ["M7", 377.128, 91.800], ["M7", 377.128, 102.600],
  ["M7", 382.528, 5.400], ["M7", 382.528, 16.200], ["M7", 382.528, 27.000], ["M7", 382.528, 37.800], ["M7", 382.528, 48.600], ["M7", 382.528, 59.400], ["M7", 382.528, 70.200], ["M7", 382.528, 81.000], ["M7", 382.528, 91.800], ["M7", 382.528, 102.600],
  ["M7", 387.928, 5.400], ["M7", 387.928, 16.200], ["M7", 387.928, 27.000], ["M7", 387.928, 37.800], ["M7", 387.928, 48.600], ["M7", 387.928, 59.400], ["M7", 387.928, 70.200], ["M7", 387.928, 81.000], ["M7", 387.928, 91.800], ["M7", 387.928, 102.600],
  ["M7", 393.328, 5.400], ["M7", 393.328, 16.200], ["M7", 393.328, 27.000], ["M7", 393.328, 37.800], ["M7", 393.328, 48.600], ["M7", 393.328, 59.400], ["M7", 393.328, 70.200], ["M7", 393.328, 81.000], ["M7", 393.328, 91.800], ["M7", 393.328, 102.600],
  ["M7", 398.728, 5.400], ["M7", 398.728, 16.200], ["M7", 398.728, 27.000], ["M7", 398.728, 37.800], ["M7", 398.728, 48.600], ["M7", 398.728, 59.400], ["M7", 398.728, 70.200], ["M7", 398.728, 81.000], ["M7", 398.728, 91.800], ["M7", 398.728, 102.600],
  ["M7", 404.128, 5.400], ["M7", 404.128, 16.200], ["M7", 404.128, 27.000], ["M7", 404.128, 37.800], ["M7", 404.128, 48.600], ["M7", 404.128, 59.400], ["M7", 404.128, 70.200], ["M7", 404.128, 81.000], ["M7", 404.128, 91.800], ["M7", 404.128, 102.600],
  ["M7", 409.528, 5.400], ["M7", 409.528, 16.200], ["M7", 409.528, 27.000], ["M7", 409.528, 37.800], ["M7", 409.528, 48.600], ["M7", 409.528, 59.400], ["M7", 409.528, 70.200], ["M7", 409.528, 81.000], ["M7", 409.528, 91.800], ["M7", 409.528, 102.600],
  ["M7", 414.928, 5.400], ["M7", 414.928, 16.200], ["M7", 414.928, 27.000], ["M7", 414.928, 37.800], ["M7", 414.928, 48.600], ["M7", 414.928, 59.400], ["M7", 414.928, 70.200], ["M7", 414.928, 81.000], ["M7", 414.928, 91.800], ["M7", 414.928, 102.600],
  ["M7", 420.328, 5.400], ["M7", 420.328, 16.200], ["M7", 420.328, 27.000], ["M7", 420.328, 37.800], ["M7", 420.328, 48.600], ["M7", 420.328, 59.400], ["M7", 420.328, 70.200], ["M7", 420.328, 81.000], ["M7", 420.328, 91.800], ["M7", 420.328, 102.600],
  ["M7", 425.728, 5.400], ["M7", 425.728, 16.200], ["M7", 425.728, 27.000], ["M7", 425.728, 37.800], ["M7", 425.728, 48.600], ["M7", 425.728, 59.400], ["M7", 425.728, 70.200], ["M7", 425.728, 81.000], ["M7", 425.728, 91.800], ["M7", 425.728, 102.600],
  ["M7", 431.128, 5.400], ["M7", 431.128, 16.200], ["M7", 431.128, 27.000], ["M7", 431.128, 37.800], ["M7", 431.128, 48.600], ["M7", 431.128, 59.400], ["M7", 431.128, 70.200], ["M7", 431.128, 81.000], ["M7", 431.128, 91.800], ["M7", 431.128, 102.600],
]
VSS = [
  ["M7", 3.728, 10.800], ["M7", 3.728, 21.600], ["M7", 3.728, 32.400], ["M7", 3.728, 43.200], ["M7", 3.728, 54.000], ["M7", 3.728, 64.800], ["M7", 3.728, 75.600], ["M7", 3.728, 86.400], ["M7", 3.728, 97.200], ["M7", 3.728, 108.000],
  ["M7", 9.128, 10.800], ["M7", 9.128, 21.600], ["M7", 9.128, 32.400], ["M7", 9.128, 43.200], ["M7", 9.128, 54.000], ["M7", 9.128, 64.800], ["M7", 9.128, 75.600], ["M7", 9.128, 86.400], ["M7", 9.128, 97.200], ["M7", 9.128, 108.000],
  ["M7", 14.528, 10.800], ["M7", 14.528, 21.600], ["M7", 14.528, 32.400], ["M7", 14.528, 43.200], ["M7", 14.528, 54.000], ["M7", 14.528, 64.800], ["M7", 14.528, 75.600], ["M7", 14.528, 86.400], ["M7", 14.528, 97.200], ["M7", 14.528, 108.000],
  ["M7", 19.928, 10.800], ["M7", 19.928, 21.600], ["M7", 19.928, 32.400], ["M7", 19.928, 43.200], ["M7", 19.928, 54.000], ["M7", 19.928, 64.800], ["M7", 19.928, 75.600], ["M7", 19.928, 86.400], ["M7", 19.928, 97.200], ["M7", 19.928, 108.000],
  ["M7", 25.328, 10.800], ["M7", 25.328, 21.600], ["M7", 25.328, 32.400], ["M7", 25.328, 43.200], ["M7", 25.328, 54.000], ["M7", 25.328, 64.800], ["M7", 25.328, 75.600], ["M7", 25.328, 86.400], ["M7", 25.328, 97.200], ["M7", 25.328, 108.000],
  ["M7", 30.728, 10.800], ["M7", 30.728, 21.600], ["M7", 30.728, 32.400], ["M7", 30.728, 43.200], ["M7", 30.728, 54.000], ["M7", 30.728, 64.800], ["M7", 30.728, 75.600], ["M7", 30.728, 86.400], ["M7", 30.728, 97.200], ["M7", 30.728, 108.000],
  ["M7", 36.128, 10.800], ["M7", 36.128, 21.600], ["M7", 36.128, 32.400], ["M7", 36.128, 43.200], ["M7", 36.128, 54.000], ["M7", 36.128, 64.800], ["M7", 36.128, 75.600], ["M7", 36.128, 86.400], ["M7", 36.128, 97.200], ["M7", 36.128, 108.000],
  ["M7", 41.528, 10.800], ["M7", 41.528, 21.600], ["M7", 41.528, 32.400], ["M7", 41.528, 43.200], ["M7", 41.528, 54.000], ["M7", 41.528, 64.800], ["M7", 41.528, 75.600], ["M7", 41.528, 86.400], ["M7", 41.528, 97.200], ["M7", 41.528, 108.000],
  ["M7", 46.928, 10.800], ["M7", 46.928, 21.600], ["M7", 46.928, 32.400], ["M7", 46.928, 43.200], ["M7", 46.928, 54.000], ["M7", 46.928, 64.800], ["M7", 46.928, 75.600], ["M7", 46.928, 86.400], ["M7", 46.928, 97.200], ["M7", 46.928, 108.000],
  ["M7", 52.328, 10.800], ["M7", 52.328, 21.600], ["M7", 52.328, 32.400], ["M7", 52.328, 43.200], ["M7", 52.328, 54.000], ["M7", 52.328, 64.800], ["M7", 52.328, 75.600], ["M7", 52.328, 86.400], ["M7", 52.328, 97.200], ["M7", 52.328, 108.000],
  ["M7", 57.728, 10.800], ["M7", 57.728, 21.600], ["M7", 57.728, 32.400], ["M7", 57.728, 43.200], ["M7", 57.728, 54.000], ["M7", 57.728, 64.800], ["M7", 57.728, 75.600], ["M7", 57.728, 86.400], ["M7", 57.728, 97.200], ["M7", 57.728, 108.000],
  ["M7", 63.128, 10.800], ["M7", 63.128, 21.600], ["M7", 63.128, 32.400], ["M7", 63.128, 43.200], ["M7", 63.128, 54.000], ["M7", 63.128, 64.800], ["M7", 63.128, 75.600], ["M7", 63.128, 86.400], ["M7", 63.128, 97.200], ["M7", 63.128, 108.000],
  ["M7", 68.528, 10.800], ["M7", 68.528, 21.600], ["M7", 68.528, 32.400], ["M7", 68.528, 43.200], ["M7", 68.528, 54.000], ["M7", 68.528, 64.800], ["M7", 68.528, 75.600], ["M7", 68.528, 86.400], ["M7", 68.528, 97.200], ["M7", 68.528, 108.000],
  ["M7", 73.928, 10.800], ["M7", 73.928, 21.600], ["M7", 73.928, 32.400], ["M7", 73.928, 43.200], ["M7", 73.928, 54.000], ["M7", 73.928, 64.800], ["M7", 73.928, 75.600], ["M7", 73.928, 86.400], ["M7", 73.928, 97.200], ["M7", 73.928, 108.000],
  ["M7", 79.328, 10.800], ["M7", 79.328, 21.600], ["M7", 79.328, 32.400], ["M7", 79.328, 43.200], ["M7", 79.328, 54.000], ["M7", 79.328, 64.800], ["M7", 79.328, 75.600], ["M7", 79.328, 86.400], ["M7", 79.328, 97.200], ["M7", 79.328, 108.000],
  ["M7", 84.728, 10.800], ["M7", 84.728, 21.600], ["M7", 84.728, 32.400], ["M7", 84.728, 43.200], ["M7", 84.728, 54.000], ["M7", 84.728, 64.800], ["M7", 84.728, 75.600], ["M7", 84.728, 86.400], ["M7", 84.728, 97.200], ["M7", 84.728, 108.000],
  ["M7", 90.128, 10.800], ["M7", 90.128, 21.600], ["M7", 90.128, 32.400], ["M7", 90.128, 43.200], ["M7", 90.128, 54.000], ["M7", 90.128, 64.800], ["M7", 90.128, 75.600], ["M7", 90.128, 86.400], ["M7", 90.128, 97.200], ["M7", 90.128, 108.000],
  ["M7", 95.528, 10.800], ["M7", 95.528, 21.600], ["M7", 95.528, 32.400], ["M7", 95.528, 43.200], ["M7", 95.528, 54.000], ["M7", 95.528, 64.800], ["M7", 95.528, 75.600], ["M7", 95.528, 86.400], ["M7", 95.528, 97.200], ["M7", 95.528, 108.000],
  ["M7", 100.928, 10.800], ["M7", 100.928, 21.600], ["M7", 100.928, 32.400], ["M7", 100.928, 43.200], ["M7", 100.928, 54.000], ["M7", 100.928, 64.800], ["M7", 100.928, 75.600], ["M7", 100.928, 86.400], ["M7", 100.928, 97.200], ["M7", 100.928, 108.000],
  ["M7", 106.328, 10.800], ["M7", 106.328, 21.600], ["M7", 106.328, 32.400], ["M7", 106.328, 43.200], ["M7", 106.328, 54.000], ["M7", 106.328, 64.800], ["M7", 106.328, 75.600], ["M7", 106.328, 86.400], ["M7", 106.328, 97.200], ["M7", 106.328, 108.000],
  ["M7", 111.728, 10.800], ["M7", 111.728, 21.600], ["M7", 111.728, 32.400], ["M7", 111.728, 43.200], ["M7", 111.728, 54.000], ["M7", 111.728, 64.800], ["M7", 111.728, 75.600], ["M7", 111.728, 86.400], ["M7", 111.728, 97.200], ["M7", 111.728, 108.000],
  ["M7", 117.128, 10.800], ["M7", 117.128, 21.600], ["M7", 117.128, 32.400], ["M7", 117.128, 43.200], ["M7", 117.128, 54.000], ["M7", 117.128, 64.800], ["M7", 117.128, 75.600], ["M7", 117.128, 86.400], ["M7", 117.128, 97.200], ["M7", 117.128, 108.000],
  ["M7", 122.528, 10.800], ["M7", 122.528, 21.600], ["M7", 122.528, 32.400], ["M7", 122.528, 43.200], ["M7", 122.528, 54.000], ["M7", 122.528, 64.800], ["M7", 122.528, 75.600], ["M7", 122.528, 86.400], ["M7", 122.528, 97.200], ["M7", 122.528, 108.000],
  ["M7", 127.928, 10.800], ["M7", 127.928, 21.600], ["M7", 127.928, 32.400], ["M7", 127.928, 43.200], ["M7", 127.928, 54.000], ["M7", 127.928, 64.800], ["M7", 127.928, 75.600], ["M7", 127.928, 86.400], ["M7", 127.928, 97.200], ["M7", 127.928, 108.000],
  ["M7", 133.328, 10.800], ["M7", 133.328, 21.600], ["M7", 133.328, 32.400], ["M7", 133.328, 43.200], ["M7", 133.328, 54.000], ["M7", 133.328, 64.800], ["M7", 133.328, 75.600], ["M7", 133.328, 86.400], ["M7", 133.328, 97.200], ["M7", 133.328, 108.000],
  ["M7", 138.728, 10.800], ["M7", 138.728, 21.600], ["M7", 138.728, 32.400], ["M7", 138.728, 43.200], ["M7", 138.728, 54.000], ["M7", 138.728, 64.800], ["M7", 138.728, 75.600], ["M7", 138.728, 86.400], ["M7", 138.728, 97.200], ["M7", 138.728, 108.000],
  ["M7", 144.128, 10.800], ["M7", 144.128, 21.600], ["M7", 144.128, 32.400], ["M7", 144.128, 43.200], ["M7", 144.128, 54.000], ["M7", 144.128, 64.800], ["M7", 144.128, 75.600], ["M7", 144.128, 86.400], ["M7", 144.128, 97.200], ["M7", 144.128, 108.000],
  ["M7", 149.528, 10.800], ["M7", 149.528, 21.600], ["M7", 149.528, 32.400], ["M7", 149.528, 43.200], ["M7", 149.528, 54.000], ["M7", 149.528, 64.800], ["M7", 149.528, 75.600], ["M7", 149.528, 86.400], ["M7", 149.528, 97.200], ["M7", 149.528, 108.000],
  ["M7", 154.928, 10.800], ["M7", 154.928, 21.600], ["M7", 154.928, 32.400], ["M7", 154.928, 43.200], ["M7", 154.928, 54.000], ["M7", 154.928, 64.800], ["M7", 154.928, 75.600], ["M7", 154.928, 86.400], ["M7", 154.928, 97.200], ["M7", 154.928, 108.000],
  ["M7", 160.328, 10.800], ["M7", 160.328, 21.600], ["M7", 160.328, 32.400], ["M7", 160.328, 43.200], ["M7", 160.328, 54.000], ["M7", 160.328, 64.800], ["M7", 160.328, 75.600], ["M7", 160.328, 86.400], ["M7", 160.328, 97.200], ["M7", 160.328, 108.000],
  ["M7", 165.728, 10.800], ["M7", 165.728, 21.600], ["M7", 165.728, 32.400], ["M7", 165.728, 43.200], ["M7", 165.728, 54.000], ["M7", 165.728, 64.800], ["M7", 165.728, 75.600], ["M7", 165.728, 86.400], ["M7", 165.728, 97.200], ["M7", 165.728, 108.000],
  ["M7", 171.128, 10.800], ["M7", 171.128, 21.600], ["M7", 171.128, 32.400], ["M7", 171.128, 43.200], ["M7", 171.128, 54.000], ["M7", 171.128, 64.800], ["M7", 171.128, 75.600], ["M7", 171.128, 86.400], ["M7", 171.128, 97.200], ["M7", 171.128, 108.000],
  ["M7", 176.528, 10.800], ["M7", 176.528, 21.600], ["M7", 176.528, 32.400], ["M7", 176.528, 43.200], ["M7", 176.528, 54.000], ["M7", 176.528, 64.800], ["M7", 176.528, 75.600], ["M7", 176.528, 86.400], ["M7", 176.528, 97.200], ["M7", 176.528, 108.000],
  ["M7", 181.928, 10.800], ["M7", 181.928, 21.600], ["M7", 181.928, 32.400], ["M7", 181.928, 43.200], ["M7", 181.928, 54.000], ["M7", 181.928, 64.800], ["M7", 181.928, 75.600], ["M7", 181.928, 86.400], ["M7", 181.928, 97.200], ["M7", 181.928, 108.000],
  ["M7", 187.328, 10.800], ["M7", 187.328, 21.600], ["M7", 187.328, 32.400], ["M7", 187.328, 43.200], ["M7", 187.328, 54.000], ["M7", 187.328, 64.800], ["M7", 187.328, 75.600], ["M7", 187.328, 86.400], ["M7", 187.328, 97.200], ["M7", 187.328, 108.000],
  ["M7", 192.728, 10.800], ["M7", 192.728, 21.600], ["M7", 192.728, 32.400], ["M7", 192.728, 43.200], ["M7", 192.728, 54.000], ["M7", 192.728, 64.800], ["M7", 192.728, 75.600], ["M7", 192.728, 86.400], ["M7", 192.728, 97.200], ["M7", 192.728, 108.000],
  ["M7", 198.128, 10.800], ["M7", 198.128, 21.600], ["M7", 198.128, 32.400], ["M7", 198.128, 43.200], ["M7", 198.128, 54.000], ["M7", 198.128, 64.800], ["M7", 198.128, 75.600], ["M7", 198.128, 86.400], ["M7", 198.128, 97.200], ["M7", 198.128, 108.000],
  ["M7", 203.528, 10.800], ["M7", 203.528, 21.600], ["M7", 203.528, 32.400], ["M7", 203.528, 43.200], ["M7", 203.528, 54.000], ["M7", 203.528, 64.800], ["M7", 203.528, 75.600], ["M7", 203.528, 86.400], ["M7", 203.528, 97.200], ["M7", 203.528, 108.000],
  ["M7", 208.928, 10.800], ["M7", 208.928, 21.600], ["M7", 208.928, 32.400], ["M7", 208.928, 43.200], ["M7", 208.928, 54.000], ["M7", 208.928, 64.800], ["M7", 208.928, 75.600], ["M7", 208.928, 86.400], ["M7", 208.928, 97.200], ["M7", 208.928, 108.000],
  ["M7", 214.328, 10.800], ["M7", 214.328, 21.600], ["M7", 214.328, 32.400], ["M7", 214.328, 43.200], ["M7", 214.328, 54.000], ["M7", 214.328, 64.800], ["M7", 214.328, 75.600], ["M7", 214.328, 86.400], ["M7", 214.328, 97.200], ["M7", 214.328, 108.000],
  ["M7", 219.728, 10.800], ["M7", 219.728, 21.600], ["M7", 219.728, 32.400], ["M7", 219.728, 43.200], ["M7", 219.728, 54.000], ["M7", 219.728, 64.800], ["M7", 219.728, 75.600], ["M7", 219.728, 86.400], ["M7", 219.728, 97.200], ["M7", 219.728, 108.000],
  ["M7", 225.128, 10.800], ["M7", 225.128, 21.600], ["M7", 225.128, 32.400], ["M7", 225.128, 43.200], ["M7", 225.128, 54.000], ["M7", 225.128, 64.800], ["M7", 225.128, 75.600], ["M7", 225.128, 86.400], ["M7", 225.128, 97.200], ["M7", 225.128, 108.000],
  ["M7", 230.528, 10.800], ["M7", 230.528, 21.600], ["M7", 230.528, 32.400], ["M7", 230.528, 43.200], ["M7", 230.528, 54.000], ["M7", 230.528, 64.800], ["M7", 230.528, 75.600], ["M7", 230.528, 86.400], ["M7", 230.528, 97.200], ["M7", 230.528, 108.000],
  ["M7", 235.928, 10.800], ["M7", 235.928, 21.600], ["M7", 235.928, 32.400], ["M7", 235.928, 43.200], ["M7", 235.928, 54.000], ["M7", 235.928, 64.800], ["M7", 235.928, 75.600], ["M7", 235.928, 86.400], ["M7", 235.928, 97.200], ["M7", 235.928, 108.000],
  ["M7", 241.328, 10.800], ["M7", 241.328, 21.600], ["M7", 241.328, 32.400], ["M7", 241.328, 43.200], ["M7", 241.328, 54.000], ["M7", 241.328, 64.800], ["M7", 241.328, 75.600], ["M7", 241.328, 86.400], ["M7", 241.328, 97.200], ["M7", 241.328, 108.000],
  ["M7", 246.728, 10.800], ["M7", 246.728, 21.600], ["M7", 246.728, 32.400], ["M7", 246.728, 43.200], ["M7", 246.728, 54.000], ["M7", 246.728, 64.800], ["M7", 246.728, 75.600], ["M7", 246.728, 86.400], ["M7", 246.728, 97.200], ["M7", 246.728, 108.000],
  ["M7", 252.128, 10.800], ["M7", 252.128, 21.600], ["M7", 252.128, 32.400], ["M7", 252.128, 43.200], ["M7", 252.128, 54.000], ["M7", 252.128, 64.800], ["M7", 252.128, 75.600], ["M7", 252.128, 86.400], ["M7", 252.128, 97.200], ["M7", 252.128, 108.000],
  ["M7", 257.528, 10.800], ["M7", 257.528, 21.600], ["M7", 257.528, 32.400], ["M7", 257.528, 43.200], ["M7", 257.528, 54.000], ["M7", 257.528, 64.800], ["M7", 257.528, 75.600], ["M7", 257.528, 86.400], ["M7", 257.528, 97.200], ["M7", 257.528, 108.000],
  ["M7", 262.928, 10.800], ["M7", 262.928, 21.600], ["M7", 262.928, 32.400], ["M7", 262.928, 43.200], ["M7", 262.928, 54.000], ["M7", 262.928, 64.800], ["M7", 262.928, 75.600], ["M7", 262.928, 86.400], ["M7", 262.928, 97.200], ["M7", 262.928, 108.000],
  ["M7", 268.328, 10.800], ["M7", 268.328, 21.600], ["M7", 268.328, 32.400], ["M7", 268.328, 43.200], ["M7", 268.328, 54.000], ["M7", 268.328, 64.800], ["M7", 268.328, 75.600], ["M7", 268.328, 86.400], ["M7", 268.328, 97.200], ["M7", 268.328, 108.000],
  ["M7", 273.728, 10.800], ["M7", 273.728, 21.600], ["M7", 273.728, 32.400], ["M7", 273.728, 43.200], ["M7", 273.728, 54.000], ["M7", 273.728, 64.800], ["M7", 273.728, 75.600], ["M7", 273.728, 86.400], ["M7", 273.728, 97.200], ["M7", 273.728, 108.000],
  ["M7", 279.128, 10.800], ["M7", 279.128, 21.600], ["M7", 279.128, 32.400], ["M7", 279.128, 43.200], ["M7", 279.128, 54.000], ["M7", 279.128, 64.800], ["M7", 279.128, 75.600], ["M7", 279.128, 86.400], ["M7", 279.128, 97.200], ["M7", 279.128, 108.000],
  ["M7", 284.528, 10.800], ["M7", 284.528, 21.600], ["M7", 284.528, 32.400], ["M7", 284.528, 43.200], ["M7", 284.528, 54.000], ["M7", 284.528, 64.800], ["M7", 284.528, 75.600], ["M7", 284.528, 86.400], ["M7", 284.528, 97.200], ["M7", 284.528, 108.000],
  ["M7", 289.928, 10.800], ["M7", 289.928, 21.600], ["M7", 289.928, 32.400], ["M7", 289.928, 43.200], ["M7", 289.928, 54.000], ["M7", 289.928, 64.800], ["M7", 289.928, 75.600], ["M7", 289.928, 86.400], ["M7", 289.928, 97.200], ["M7", 289.928, 108.000],
  ["M7", 295.328, 10.800], ["M7", 295.328, 21.600], ["M7", 295.328, 32.400], ["M7", 295.328, 43.200], ["M7", 295.328, 54.000], ["M7", 295.328, 64.800], ["M7", 295.328, 75.600], ["M7", 295.328, 86.400], ["M7", 295.328, 97.200], ["M7", 295.328, 108.000],
  ["M7", 300.728, 10.800], ["M7", 300.728, 21.600], ["M7", 300.728, 32.400], ["M7", 300.728, 43.200], ["M7", 300.728, 54.000], ["M7", 300.728, 64.800], ["M7", 300.728, 75.600], ["M7", 300.728, 86.400], ["M7", 300.728, 97.200], ["M7", 300.728, 108.000],
  ["M7", 306.128, 10.800], ["M7", 306.128, 21.600], ["M7", 306.128, 32.400], ["M7", 306.128, 43.200], ["M7", 306.128, 54.000], ["M7", 306.128, 64.800], ["M7", 306.128, 75.600], ["M7", 306.128, 86.400], ["M7", 306.128, 97.200], ["M7", 306.128, 108.000],
  ["M7", 311.528, 10.800], ["M7", 311.528, 21.600], ["M7", 311.528, 32.400], ["M7", 311.528, 43.200], ["M7", 311.528, 54.000], ["M7", 311.528, 64.800], ["M7", 311.528, 75.600], ["M7", 311.528, 86.400], ["M7", 311.528, 97.200], ["M7", 311.528, 108.000],
  ["M7", 316.928, 10.800], ["M7", 316.928, 21.600], ["M7", 316.928, 32.400], ["M7", 316.928, 43.200], ["M7", 316.928, 54.000], ["M7", 316.928, 64.800], ["M7", 316.928, 75.600], ["M7", 316.928, 86.400], ["M7", 316.928, 97.200], ["M7", 316.928, 108.000],
  ["M7", 322.328, 10.800], ["M7", 322.328, 21.600], ["M7", 322.328, 32.400], ["M7", 322.328, 43.200], ["M7", 322.328, 54.000], ["M7", 322.328, 64.800], ["M7", 322.328, 75.600], ["M7", 322.328, 86.400], ["M7", 322.328, 97.200], ["M7", 322.328, 108.000],
  ["M7", 327.728, 10.800], ["M7", 327.728, 21.600], ["M7", 327.728, 32.400], ["M7", 327.728, 43.200], ["M7", 327.728, 54.000], ["M7", 327.728, 64.800], ["M7", 327.728, 75.600], ["M7", 327.728, 86.400], ["M7", 327.728, 97.200], ["M7", 327.728, 108.000],
  ["M7", 333.128, 10.800], ["M7", 333.128, 21.600], ["M7", 333.128, 32.400], ["M7", 333.128, 43.200], ["M7", 333.128, 54.000], ["M7", 333.128, 64.800], ["M7", 333.128, 75.600], ["M7", 333.128, 86.400], ["M7", 333.128, 97.200], ["M7", 333.128, 108.000],
  ["M7", 338.528, 10.800], ["M7", 338.528, 21.600], ["M7", 338.528, 32.400], ["M7", 338.528, 43.200], ["M7", 338.528, 54.000], ["M7", 338.528, 64.800], ["M7", 338.528, 75.600], ["M7", 338.528, 86.400], ["M7", 338.528, 97.200], ["M7", 338.528, 108.000],
  ["M7", 343.928, 10.800], ["M7", 343.928, 21.600], ["M7", 343.928, 32.400], ["M7", 343.928, 43.200], ["M7", 343.928, 54.000], ["M7", 343.928, 64.800], ["M7", 343.928, 75.600], ["M7", 343.928, 86.400], ["M7", 343.928, 97.200], ["M7", 343.928, 108.000],
  ["M7", 349.328, 10.800], ["M7", 349.328, 21.600], ["M7", 349.328, 32.400], ["M7", 349.328, 43.200], ["M7", 349.328, 54.000], ["M7", 349.328, 64.800], ["M7", 349.328, 75.600], ["M7", 349.328, 86.400], ["M7", 349.328, 97.200], ["M7", 349.328, 108.000],
  ["M7", 354.728, 10.800], ["M7", 354.728, 21.600], ["M7", 354.728, 32.400], ["M7", 354.728, 43.200], ["M7", 354.728, 54.000], ["M7", 354.728, 64.800], ["M7", 354.728, 75.600], ["M7", 354.728, 86.400], ["M7", 354.728, 97.200], ["M7", 354.728, 108.000],
  ["M7", 360.128, 10.800], ["M7", 360.128, 21.600], ["M7", 360.128, 32.400], ["M7", 360.128, 43.200], ["M7", 360.128, 54.000], ["M7", 360.128, 64.800], ["M7", 360.128, 75.600], ["M7", 360.128, 86.400], ["M7", 360.128, 97.200], ["M7", 360.128, 108.000],
  ["M7", 365.528, 10.800], ["M7", 365.528, 21.600], ["M7", 365.528, 32.400], ["M7", 365.528, 43.200], ["M7", 365.528, 54.000], ["M7", 365.528, 64.800], ["M7", 365.528, 75.600], ["M7", 365.528, 86.400], ["M7", 365.528, 97.200], ["M7", 365.528, 108.000],
  ["M7", 370.928, 10.800], ["M7", 370.928, 21.600], ["M7", 370.928, 32.400], ["M7", 370.928, 43.200], ["M7", 370.928, 54.000], ["M7", 370.928, 64.800], ["M7", 370.928, 75.600], ["M7", 370.928, 86.400], ["M7", 370.928, 97.200], ["M7", 370.928, 108.000],
  ["M7", 376.328, 10.800], ["M7", 376.328, 21.600], ["M7", 376.328, 32.400], ["M7", 376.328, 43.200], ["M7", 376.328, 54.000], ["M7", 376.328, 64.800], ["M7", 376.328, 75.600], ["M7", 376.328, 86.400], ["M7", 376.328, 97.200], ["M7", 376.328, 108.000],
  ["M7", 381.728, 10.800], ["M7", 381.728, 21.600], ["M7", 381.728, 32.400], ["M7", 381.728, 43.200], ["M7", 381.728, 54.000], ["M7", 381.728, 64.800], ["M7", 381.728, 75.600], ["M7", 381.728, 86.400], ["M7", 381.728, 97.200], ["M7", 381.728, 108.000],
  ["M7", 387.128, 10.800], ["M7", 387.128, 21.600], ["M7", 387.128, 32.400], ["M7", 387.128, 43.200], ["M7", 387.128, 54.000], ["M7", 387.128, 64.800], ["M7", 387.128, 75.600], ["M7", 387.128, 86.400], ["M7", 387.128, 97.200], ["M7", 387.128, 108.000],
  ["M7", 392.528, 10.800], ["M7", 392.528, 21.600], ["M7", 392.528, 32.400], ["M7", 392.528, 43.200], ["M7", 392.528, 54.000], ["M7", 392.528, 64.800], ["M7", 392.528, 75.600], ["M7", 392.528, 86.400], ["M7", 392.528, 97.200], ["M7", 392.528, 108.000],
  ["M7", 397.928, 10.800], ["M7", 397.928, 21.600], ["M7", 397.928, 32.400], ["M7", 397.928, 43.200], ["M7", 397.928, 54.000], ["M7", 397.928, 64.800], ["M7", 397.928, 75.600], ["M7", 397.928, 86.400], ["M7", 397.928, 97.200], ["M7", 397.928, 108.000],
  ["M7", 403.328, 10.800], ["M7", 403.328, 21.600], ["M7", 403.328, 32.400], ["M7", 403.328, 43.200], ["M7", 403.328, 54.000], ["M7", 403.328, 64.800], ["M7", 403.328, 75.600], ["M7", 403.328, 86.400], ["M7", 403.328, 97.200], ["M7", 403.328, 108.000],
  ["M7", 408.728, 10.800], ["M7", 408.728, 21.600], ["M7", 408.728, 32.400], ["M7", 408.728, 43.200], ["M7", 408.728, 54.000], ["M7", 408.728, 64.800], ["M7", 408.728, 75.600], ["M7", 408.728, 86.400], ["M7", 408.728, 97.200], ["M7", 408.728, 108.000],
  ["M7", 414.128, 10.800], ["M7", 414.128, 21.600], ["M7", 414.128, 32.400], ["M7", 414.128, 43.200], ["M7", 414.128, 54.000], ["M7", 414.128, 64.800], ["M7", 414.128, 75.600], ["M7", 414.128, 86.400], ["M7", 414.128, 97.200], ["M7", 414.128, 108.000],
  ["M7", 419.528, 10.800], ["M7", 419.528, 21.600], ["M7", 419.528, 32.400], ["M7", 419.528, 43.200], ["M7", 419.528, 54.000], ["M7", 419.528, 64.800], ["M7", 419.528, 75.600], ["M7", 419.528, 86.400], ["M7", 419.528, 97.200], ["M7", 419.528, 108.000],
  ["M7", 424.928, 10.800], ["M7", 424.928, 21.600], ["M7", 424.928, 32.400], ["M7", 424.928, 43.200], ["M7", 424.928, 54.000], ["M7", 424.928, 64.800], ["M7", 424.928, 75.600], ["M7", 424.928, 86.400], ["M7", 424.928, 97.200], ["M7", 424.928, 108.000],
  ["M7", 430.328, 10.800], ["M7", 430.328, 21.600], ["M7", 430.328, 32.400], ["M7", 430.328, 43.200], ["M7", 430.328, 54.000], ["M7", 430.328, 64.800], ["M7", 430.328, 75.600], ["M7", 430.328, 86.400], ["M7", 430.328, 97.200], ["M7", 430.328, 108.000],
]
