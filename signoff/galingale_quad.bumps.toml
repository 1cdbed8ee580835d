# Bump grid at a pitch of 27.0 um on each rail, 16.0 um pads,
# written by scripts/bump_sources.py from build/quad/flow/final/galingale_quad.def
[power]
sources.VDD = [["M9", 12.984, 20.73], ["M9", 12.984, 26.73], ["M9", 12.984, 32.73], ["M9", 12.984, 47.73], ["M9", 12.984, 53.73], ["M9", 12.984, 59.73], ["M9", 12.984, 74.73], ["M9", 12.984, 80.73], ["M9", 12.984, 86.73], ["M9", 12.984, 101.73], ["M9", 12.984, 107.73], ["M9", 12.984, 113.73], ["M9", 12.984, 128.73], ["M9", 12.984, 134.73], ["M9", 12.984, 140.73], ["M9", 12.984, 155.73], ["M9", 12.984, 161.73], ["M9", 12.984, 167.73], ["M9", 12.984, 182.73], ["M9", 12.984, 188.73], ["M9", 12.984, 194.73], ["M9", 12.984, 209.73], ["M9", 12.984, 215.73], ["M9", 12.984, 221.73], ["M9", 12.984, 236.73], ["M9", 12.984, 242.73], ["M9", 12.984, 248.73], ["M9", 12.984, 263.73], ["M9", 12.984, 269.73], ["M9", 12.984, 275.73], ["M9", 12.984, 290.73], ["M9", 12.984, 296.73], ["M9", 12.984, 302.73], ["M9", 12.984, 317.73], ["M9", 12.984, 323.73], ["M9", 12.984, 329.73], ["M9", 12.984, 344.73], ["M9", 12.984, 350.73], ["M9", 12.984, 356.73], ["M9", 12.984, 371.73], ["M9", 12.984, 377.73], ["M9", 12.984, 383.73], ["M9", 12.984, 398.73], ["M9", 12.984, 404.73], ["M9", 12.984, 410.73], ["M9", 12.984, 425.73], ["M9", 12.984, 431.73], ["M9", 12.984, 437.73], ["M9", 12.984, 452.73], ["M9", 12.984, 458.73], ["M9", 12.984, 464.73], ["M9", 12.984, 479.73], ["M9", 12.984, 485.73], ["M9", 12.984, 491.73], ["M9", 23.784, 128.73], ["M9", 23.784, 134.071], ["M9", 23.784, 379.199], ["M9", 23.784, 383.73], ["M9", 24.584, 20.73], ["M9", 24.584, 26.73], ["M9", 24.584, 32.73], ["M9", 24.584, 47.73], ["M9", 24.584, 53.73], ["M9", 24.584, 59.73], ["M9", 24.584, 74.73], ["M9", 24.584, 80.73], ["M9", 24.584, 86.73], ["M9", 24.584, 101.73], ["M9", 24.584, 107.73], ["M9", 24.584, 113.73], ["M9", 24.584, 128.73], ["M9", 24.584, 134.73], ["M9", 24.584, 140.73], ["M9", 24.584, 155.73], ["M9", 24.584, 161.73], ["M9", 24.584, 167.73], ["M9", 24.584, 182.73], ["M9", 24.584, 188.73], ["M9", 24.584, 194.73], ["M9", 24.584, 209.73], ["M9", 24.584, 215.73], ["M9", 24.584, 221.73], ["M9", 24.584, 236.73], ["M9", 24.584, 242.73], ["M9", 24.584, 248.73], ["M9", 24.584, 263.73], ["M9", 24.584, 269.73], ["M9", 24.584, 275.73], ["M9", 24.584, 290.73], ["M9", 24.584, 296.73], ["M9", 24.584, 302.73], ["M9", 24.584, 317.73], ["M9", 24.584, 323.73], ["M9", 24.584, 329.73], ["M9", 24.584, 344.73], ["M9", 24.584, 350.73], ["M9", 24.584, 356.73], ["M9", 24.584, 371.73], ["M9", 24.584, 377.73], ["M9", 24.584, 383.73], ["M9", 24.584, 398.73], ["M9", 24.584, 404.73], ["M9", 24.584, 410.73], ["M9", 24.584, 425.73], ["M9", 24.584, 431.73], ["M9", 24.584, 437.73], ["M9", 24.584, 452.73], ["M9", 24.584, 458.73], ["M9", 24.584, 464.73], ["M9", 24.584, 479.73], ["M9", 24.584, 485.73], ["M9", 24.584, 491.73], ["M9", 35.384, 20.73], ["M9", 35.384, 26.73], ["M9", 35.384, 32.73], ["M9", 35.384, 47.73], ["M9", 35.384, 53.73], ["M9", 35.384, 59.73], ["M9", 35.384, 74.73], ["M9", 35.384, 80.73], ["M9", 35.384, 86.73], ["M9", 35.384, 101.73], ["M9", 35.384, 107.73], ["M9", 35.384, 113.73], ["M9", 35.384, 128.73], ["M9", 35.384, 134.73], ["M9", 35.384, 140.73], ["M9", 35.384, 155.73], ["M9", 35.384, 161.73], ["M9", 35.384, 167.73], ["M9", 35.384, 182.73], ["M9", 35.384, 188.73], ["M9", 35.384, 194.73], ["M9", 35.384, 209.73], ["M9", 35.384, 215.73], ["M9", 35.384, 221.73], ["M9", 35.384, 236.73], ["M9", 35.384, 242.73], ["M9", 35.384, 248.73], ["M9", 35.384, 263.73], ["M9", 35.384, 269.73], ["M9", 35.384, 275.73], ["M9", 35.384, 290.73], ["M9", 35.384, 296.73], ["M9", 35.384, 302.73], ["M9", 35.384, 317.73], ["M9", 35.384, 323.73], ["M9", 35.384, 329.73], ["M9", 35.384, 344.73], ["M9", 35.384, 350.73], ["M9", 35.384, 356.73], ["M9", 35.384, 371.73], ["M9", 35.384, 377.73], ["M9", 35.384, 383.73], ["M9", 35.384, 398.73], ["M9", 35.384, 404.73], ["M9", 35.384, 410.73], ["M9", 35.384, 425.73], ["M9", 35.384, 431.73], ["M9", 35.384, 437.73], ["M9", 35.384, 452.73], ["M9", 35.384, 458.73], ["M9", 35.384, 464.73], ["M9", 35.384, 479.73], ["M9", 35.384, 485.73], ["M9", 35.384, 491.73], ["M9", 45.384, 128.73], ["M9", 45.384, 134.071], ["M9", 45.384, 379.199], ["M9", 45.384, 383.73], ["M9", 46.184, 20.73], ["M9", 46.184, 26.73], ["M9", 46.184, 32.73], ["M9", 46.184, 47.73], ["M9", 46.184, 53.73], ["M9", 46.184, 59.73], ["M9", 46.184, 74.73], ["M9", 46.184, 80.73], ["M9", 46.184, 86.73], ["M9", 46.184, 101.73], ["M9", 46.184, 107.73], ["M9", 46.184, 113.73], ["M9", 46.184, 128.73], ["M9", 46.184, 134.73], ["M9", 46.184, 140.73], ["M9", 46.184, 155.73], ["M9", 46.184, 161.73], ["M9", 46.184, 167.73], ["M9", 46.184, 182.73], ["M9", 46.184, 188.73], ["M9", 46.184, 194.73], ["M9", 46.184, 209.73], ["M9", 46.184, 215.73], ["M9", 46.184, 221.73], ["M9", 46.184, 236.73], ["M9", 46.184, 242.73], ["M9", 46.184, 248.73], ["M9", 46.184, 263.73], ["M9", 46.184, 269.73], ["M9", 46.184, 275.73], ["M9", 46.184, 290.73], ["M9", 46.184, 296.73], ["M9", 46.184, 302.73], ["M9", 46.184, 317.73], ["M9", 46.184, 323.73], ["M9", 46.184, 329.73], ["M9", 46.184, 344.73], ["M9", 46.184, 350.73], ["M9", 46.184, 356.73], ["M9", 46.184, 371.73], ["M9", 46.184, 377.73], ["M9", 46.184, 383.73], ["M9", 46.184, 398.73], ["M9", 46.184, 404.73], ["M9", 46.184, 410.73], ["M9", 46.184, 425.73], ["M9", 46.184, 431.73], ["M9", 46.184, 437.73], ["M9", 46.184, 452.73], ["M9", 46.184, 458.73], ["M9", 46.184, 464.73], ["M9", 46.184, 479.73], ["M9", 46.184, 485.73], ["M9", 46.184, 491.73], ["M9", 66.984, 128.73], ["M9", 66.984, 134.071], ["M9", 66.984, 379.199], ["M9", 66.984, 383.73], ["M9", 67.784, 20.73], ["M9", 67.784, 26.73], ["M9", 67.784, 32.73], ["M9", 67.784, 47.73], ["M9", 67.784, 53.73], ["M9", 67.784, 59.73], ["M9", 67.784, 74.73], ["M9", 67.784, 80.73], ["M9", 67.784, 86.73], ["M9", 67.784, 101.73], ["M9", 67.784, 107.73], ["M9", 67.784, 113.73], ["M9", 67.784, 128.73], ["M9", 67.784, 134.73], ["M9", 67.784, 140.73], ["M9", 67.784, 155.73], ["M9", 67.784, 161.73], ["M9", 67.784, 167.73], ["M9", 67.784, 182.73], ["M9", 67.784, 188.73], ["M9", 67.784, 194.73], ["M9", 67.784, 209.73], ["M9", 67.784, 215.73], ["M9", 67.784, 221.73], ["M9", 67.784, 236.73], ["M9", 67.784, 242.73], ["M9", 67.784, 248.73], ["M9", 67.784, 263.73], ["M9", 67.784, 269.73], ["M9", 67.784, 275.73], ["M9", 67.784, 290.73], ["M9", 67.784, 296.73], ["M9", 67.784, 302.73], ["M9", 67.784, 317.73], ["M9", 67.784, 323.73], ["M9", 67.784, 329.73], ["M9", 67.784, 344.73], ["M9", 67.784, 350.73], ["M9", 67.784, 356.73], ["M9", 67.784, 371.73], ["M9", 67.784, 377.73], ["M9", 67.784, 383.73], ["M9", 67.784, 398.73], ["M9", 67.784, 404.73], ["M9", 67.784, 410.73], ["M9", 67.784, 425.73], ["M9", 67.784, 431.73], ["M9", 67.784, 437.73], ["M9", 67.784, 452.73], ["M9", 67.784, 458.73], ["M9", 67.784, 464.73], ["M9", 67.784, 479.73], ["M9", 67.784, 485.73], ["M9", 67.784, 491.73], ["M9", 77.784, 128.73], ["M9", 77.784, 134.071], ["M9", 77.784, 379.199], ["M9", 77.784, 383.73], ["M9", 78.584, 20.73], ["M9", 78.584, 26.73], ["M9", 78.584, 32.73], ["M9", 78.584, 47.73], ["M9", 78.584, 53.73], ["M9", 78.584, 59.73], ["M9", 78.584, 74.73], ["M9", 78.584, 80.73], ["M9", 78.584, 86.73], ["M9", 78.584, 101.73], ["M9", 78.584, 107.73], ["M9", 78.584, 113.73], ["M9", 78.584, 128.73], ["M9", 78.584, 134.73], ["M9", 78.584, 140.73], ["M9", 78.584, 155.73], ["M9", 78.584, 161.73], ["M9", 78.584, 167.73], ["M9", 78.584, 182.73], ["M9", 78.584, 188.73], ["M9", 78.584, 194.73], ["M9", 78.584, 209.73], ["M9", 78.584, 215.73], ["M9", 78.584, 221.73], ["M9", 78.584, 236.73], ["M9", 78.584, 242.73], ["M9", 78.584, 248.73], ["M9", 78.584, 263.73], ["M9", 78.584, 269.73], ["M9", 78.584, 275.73], ["M9", 78.584, 290.73], ["M9", 78.584, 296.73], ["M9", 78.584, 302.73], ["M9", 78.584, 317.73], ["M9", 78.584, 323.73], ["M9", 78.584, 329.73], ["M9", 78.584, 344.73], ["M9", 78.584, 350.73], ["M9", 78.584, 356.73], ["M9", 78.584, 371.73], ["M9", 78.584, 377.73], ["M9", 78.584, 383.73], ["M9", 78.584, 398.73], ["M9", 78.584, 404.73], ["M9", 78.584, 410.73], ["M9", 78.584, 425.73], ["M9", 78.584, 431.73], ["M9", 78.584, 437.73], ["M9", 78.584, 452.73], ["M9", 78.584, 458.73], ["M9", 78.584, 464.73], ["M9", 78.584, 479.73], ["M9", 78.584, 485.73], ["M9", 78.584, 491.73], ["M9", 89.384, 20.73], ["M9", 89.384, 26.73], ["M9", 89.384, 32.73], ["M9", 89.384, 47.73], ["M9", 89.384, 53.73], ["M9", 89.384, 59.73], ["M9", 89.384, 74.73], ["M9", 89.384, 80.73], ["M9", 89.384, 86.73], ["M9", 89.384, 101.73], ["M9", 89.384, 107.73], ["M9", 89.384, 113.73], ["M9", 89.384, 128.73], ["M9", 89.384, 134.73], ["M9", 89.384, 140.73], ["M9", 89.384, 155.73], ["M9", 89.384, 161.73], ["M9", 89.384, 167.73], ["M9", 89.384, 182.73], ["M9", 89.384, 188.73], ["M9", 89.384, 194.73], ["M9", 89.384, 209.73], ["M9", 89.384, 215.73], ["M9", 89.384, 221.73], ["M9", 89.384, 236.73], ["M9", 89.384, 242.73], ["M9", 89.384, 248.73], ["M9", 89.384, 263.73], ["M9", 89.384, 269.73], ["M9", 89.384, 275.73], ["M9", 89.384, 290.73], ["M9", 89.384, 296.73], ["M9", 89.384, 302.73], ["M9", 89.384, 317.73], ["M9", 89.384, 323.73], ["M9", 89.384, 329.73], ["M9", 89.384, 344.73], ["M9", 89.384, 350.73], ["M9", 89.384, 356.73], ["M9", 89.384, 371.73], ["M9", 89.384, 377.73], ["M9", 89.384, 383.73], ["M9", 89.384, 398.73], ["M9", 89.384, 404.73], ["M9", 89.384, 410.73], ["M9", 89.384, 425.73], ["M9", 89.384, 431.73], ["M9", 89.384, 437.73], ["M9", 89.384, 452.73], ["M9", 89.384, 458.73], ["M9", 89.384, 464.73], ["M9", 89.384, 479.73], ["M9", 89.384, 485.73], ["M9", 89.384, 491.73], ["M9", 99.384, 128.73], ["M9", 99.384, 134.071], ["M9", 99.384, 379.199], ["M9", 99.384, 383.73], ["M9", 100.184, 20.73], ["M9", 100.184, 26.73], ["M9", 100.184, 32.73], ["M9", 100.184, 47.73], ["M9", 100.184, 53.73], ["M9", 100.184, 59.73], ["M9", 100.184, 74.73], ["M9", 100.184, 80.73], ["M9", 100.184, 86.73], ["M9", 100.184, 101.73], ["M9", 100.184, 107.73], ["M9", 100.184, 113.73], ["M9", 100.184, 128.73], ["M9", 100.184, 134.73], ["M9", 100.184, 140.73], ["M9", 100.184, 155.73], ["M9", 100.184, 161.73], ["M9", 100.184, 167.73], ["M9", 100.184, 182.73], ["M9", 100.184, 188.73], ["M9", 100.184, 194.73], ["M9", 100.184, 209.73], ["M9", 100.184, 215.73], ["M9", 100.184, 221.73], ["M9", 100.184, 236.73], ["M9", 100.184, 242.73], ["M9", 100.184, 248.73], ["M9", 100.184, 263.73], ["M9", 100.184, 269.73], ["M9", 100.184, 275.73], ["M9", 100.184, 290.73], ["M9", 100.184, 296.73], ["M9", 100.184, 302.73], ["M9", 100.184, 317.73], ["M9", 100.184, 323.73], ["M9", 100.184, 329.73], ["M9", 100.184, 344.73], ["M9", 100.184, 350.73], ["M9", 100.184, 356.73], ["M9", 100.184, 371.73], ["M9", 100.184, 377.73], ["M9", 100.184, 383.73], ["M9", 100.184, 398.73], ["M9", 100.184, 404.73], ["M9", 100.184, 410.73], ["M9", 100.184, 425.73], ["M9", 100.184, 431.73], ["M9", 100.184, 437.73], ["M9", 100.184, 452.73], ["M9", 100.184, 458.73], ["M9", 100.184, 464.73], ["M9", 100.184, 479.73], ["M9", 100.184, 485.73], ["M9", 100.184, 491.73], ["M9", 120.984, 128.73], ["M9", 120.984, 134.071], ["M9", 120.984, 379.199], ["M9", 120.984, 383.73], ["M9", 121.784, 20.73], ["M9", 121.784, 26.73], ["M9", 121.784, 32.73], ["M9", 121.784, 47.73], ["M9", 121.784, 53.73], ["M9", 121.784, 59.73], ["M9", 121.784, 74.73], ["M9", 121.784, 80.73], ["M9", 121.784, 86.73], ["M9", 121.784, 101.73], ["M9", 121.784, 107.73], ["M9", 121.784, 113.73], ["M9", 121.784, 128.73], ["M9", 121.784, 134.73], ["M9", 121.784, 140.73], ["M9", 121.784, 155.73], ["M9", 121.784, 161.73], ["M9", 121.784, 167.73], ["M9", 121.784, 182.73], ["M9", 121.784, 188.73], ["M9", 121.784, 194.73], ["M9", 121.784, 209.73], ["M9", 121.784, 215.73], ["M9", 121.784, 221.73], ["M9", 121.784, 236.73], ["M9", 121.784, 242.73], ["M9", 121.784, 248.73], ["M9", 121.784, 263.73], ["M9", 121.784, 269.73], ["M9", 121.784, 275.73], ["M9", 121.784, 290.73], ["M9", 121.784, 296.73], ["M9", 121.784, 302.73], ["M9", 121.784, 317.73], ["M9", 121.784, 323.73], ["M9", 121.784, 329.73], ["M9", 121.784, 344.73], ["M9", 121.784, 350.73], ["M9", 121.784, 356.73], ["M9", 121.784, 371.73], ["M9", 121.784, 377.73], ["M9", 121.784, 383.73], ["M9", 121.784, 398.73], ["M9", 121.784, 404.73], ["M9", 121.784, 410.73], ["M9", 121.784, 425.73], ["M9", 121.784, 431.73], ["M9", 121.784, 437.73], ["M9", 121.784, 452.73], ["M9", 121.784, 458.73], ["M9", 121.784, 464.73], ["M9", 121.784, 479.73], ["M9", 121.784, 485.73], ["M9", 121.784, 491.73], ["M9", 131.784, 128.73], ["M9", 131.784, 134.071], ["M9", 131.784, 379.199], ["M9", 131.784, 383.73], ["M9", 132.584, 20.73], ["M9", 132.584, 26.73], ["M9", 132.584, 32.73], ["M9", 132.584, 47.73], ["M9", 132.584, 53.73], ["M9", 132.584, 59.73], ["M9", 132.584, 74.73], ["M9", 132.584, 80.73], ["M9", 132.584, 86.73], ["M9", 132.584, 101.73], ["M9", 132.584, 107.73], ["M9", 132.584, 113.73], ["M9", 132.584, 128.73], ["M9", 132.584, 134.73], ["M9", 132.584, 140.73], ["M9", 132.584, 155.73], ["M9", 132.584, 161.73], ["M9", 132.584, 167.73], ["M9", 132.584, 182.73], ["M9", 132.584, 188.73], ["M9", 132.584, 194.73], ["M9", 132.584, 209.73], ["M9", 132.584, 215.73], ["M9", 132.584, 221.73], ["M9", 132.584, 236.73], ["M9", 132.584, 242.73], ["M9", 132.584, 248.73], ["M9", 132.584, 263.73], ["M9", 132.584, 269.73], ["M9", 132.584, 275.73], ["M9", 132.584, 290.73], ["M9", 132.584, 296.73], ["M9", 132.584, 302.73], ["M9", 132.584, 317.73], ["M9", 132.584, 323.73], ["M9", 132.584, 329.73], ["M9", 132.584, 344.73], ["M9", 132.584, 350.73], ["M9", 132.584, 356.73], ["M9", 132.584, 371.73], ["M9", 132.584, 377.73], ["M9", 132.584, 383.73], ["M9", 132.584, 398.73], ["M9", 132.584, 404.73], ["M9", 132.584, 410.73], ["M9", 132.584, 425.73], ["M9", 132.584, 431.73], ["M9", 132.584, 437.73], ["M9", 132.584, 452.73], ["M9", 132.584, 458.73], ["M9", 132.584, 464.73], ["M9", 132.584, 479.73], ["M9", 132.584, 485.73], ["M9", 132.584, 491.73], ["M9", 143.384, 20.73], ["M9", 143.384, 26.73], ["M9", 143.384, 32.73], ["M9", 143.384, 47.73], ["M9", 143.384, 53.73], ["M9", 143.384, 59.73], ["M9", 143.384, 74.73], ["M9", 143.384, 80.73], ["M9", 143.384, 86.73], ["M9", 143.384, 101.73], ["M9", 143.384, 107.73], ["M9", 143.384, 113.73], ["M9", 143.384, 128.73], ["M9", 143.384, 134.73], ["M9", 143.384, 140.73], ["M9", 143.384, 155.73], ["M9", 143.384, 161.73], ["M9", 143.384, 167.73], ["M9", 143.384, 182.73], ["M9", 143.384, 188.73], ["M9", 143.384, 194.73], ["M9", 143.384, 209.73], ["M9", 143.384, 215.73], ["M9", 143.384, 221.73], ["M9", 143.384, 236.73], ["M9", 143.384, 242.73], ["M9", 143.384, 248.73], ["M9", 143.384, 263.73], ["M9", 143.384, 269.73], ["M9", 143.384, 275.73], ["M9", 143.384, 290.73], ["M9", 143.384, 296.73], ["M9", 143.384, 302.73], ["M9", 143.384, 317.73], ["M9", 143.384, 323.73], ["M9", 143.384, 329.73], ["M9", 143.384, 344.73], ["M9", 143.384, 350.73], ["M9", 143.384, 356.73], ["M9", 143.384, 371.73], ["M9", 143.384, 377.73], ["M9", 143.384, 383.73], ["M9", 143.384, 398.73], ["M9", 143.384, 404.73], ["M9", 143.384, 410.73], ["M9", 143.384, 425.73], ["M9", 143.384, 431.73], ["M9", 143.384, 437.73], ["M9", 143.384, 452.73], ["M9", 143.384, 458.73], ["M9", 143.384, 464.73], ["M9", 143.384, 479.73], ["M9", 143.384, 485.73], ["M9", 143.384, 491.73], ["M9", 153.384, 128.73], ["M9", 153.384, 134.071], ["M9", 153.384, 379.199], ["M9", 153.384, 383.73], ["M9", 154.184, 20.73], ["M9", 154.184, 26.73], ["M9", 154.184, 32.73], ["M9", 154.184, 47.73], ["M9", 154.184, 53.73], ["M9", 154.184, 59.73], ["M9", 154.184, 74.73], ["M9", 154.184, 80.73], ["M9", 154.184, 86.73], ["M9", 154.184, 101.73], ["M9", 154.184, 107.73], ["M9", 154.184, 113.73], ["M9", 154.184, 128.73], ["M9", 154.184, 134.73], ["M9", 154.184, 140.73], ["M9", 154.184, 155.73], ["M9", 154.184, 161.73], ["M9", 154.184, 167.73], ["M9", 154.184, 182.73], ["M9", 154.184, 188.73], ["M9", 154.184, 194.73], ["M9", 154.184, 209.73], ["M9", 154.184, 215.73], ["M9", 154.184, 221.73], ["M9", 154.184, 236.73], ["M9", 154.184, 242.73], ["M9", 154.184, 248.73], ["M9", 154.184, 263.73], ["M9", 154.184, 269.73], ["M9", 154.184, 275.73], ["M9", 154.184, 290.73], ["M9", 154.184, 296.73], ["M9", 154.184, 302.73], ["M9", 154.184, 317.73], ["M9", 154.184, 323.73], ["M9", 154.184, 329.73], ["M9", 154.184, 344.73], ["M9", 154.184, 350.73], ["M9", 154.184, 356.73], ["M9", 154.184, 371.73], ["M9", 154.184, 377.73], ["M9", 154.184, 383.73], ["M9", 154.184, 398.73], ["M9", 154.184, 404.73], ["M9", 154.184, 410.73], ["M9", 154.184, 425.73], ["M9", 154.184, 431.73], ["M9", 154.184, 437.73], ["M9", 154.184, 452.73], ["M9", 154.184, 458.73], ["M9", 154.184, 464.73], ["M9", 154.184, 479.73], ["M9", 154.184, 485.73], ["M9", 154.184, 491.73], ["M9", 174.984, 128.73], ["M9", 174.984, 134.071], ["M9", 174.984, 379.199], ["M9", 174.984, 383.73], ["M9", 175.784, 20.73], ["M9", 175.784, 26.73], ["M9", 175.784, 32.73], ["M9", 175.784, 47.73], ["M9", 175.784, 53.73], ["M9", 175.784, 59.73], ["M9", 175.784, 74.73], ["M9", 175.784, 80.73], ["M9", 175.784, 86.73], ["M9", 175.784, 101.73], ["M9", 175.784, 107.73], ["M9", 175.784, 113.73], ["M9", 175.784, 128.73], ["M9", 175.784, 134.73], ["M9", 175.784, 140.73], ["M9", 175.784, 155.73], ["M9", 175.784, 161.73], ["M9", 175.784, 167.73], ["M9", 175.784, 182.73], ["M9", 175.784, 188.73], ["M9", 175.784, 194.73], ["M9", 175.784, 209.73], ["M9", 175.784, 215.73], ["M9", 175.784, 221.73], ["M9", 175.784, 236.73], ["M9", 175.784, 242.73], ["M9", 175.784, 248.73], ["M9", 175.784, 263.73], ["M9", 175.784, 269.73], ["M9", 175.784, 275.73], ["M9", 175.784, 290.73], ["M9", 175.784, 296.73], ["M9", 175.784, 302.73], ["M9", 175.784, 317.73], ["M9", 175.784, 323.73], ["M9", 175.784, 329.73], ["M9", 175.784, 344.73], ["M9", 175.784, 350.73], ["M9", 175.784, 356.73], ["M9", 175.784, 371.73], ["M9", 175.784, 377.73], ["M9", 175.784, 383.73], ["M9", 175.784, 398.73], ["M9", 175.784, 404.73], ["M9", 175.784, 410.73], ["M9", 175.784, 425.73], ["M9", 175.784, 431.73], ["M9", 175.784, 437.73], ["M9", 175.784, 452.73], ["M9", 175.784, 458.73], ["M9", 175.784, 464.73], ["M9", 175.784, 479.73], ["M9", 175.784, 485.73], ["M9", 175.784, 491.73], ["M9", 185.784, 20.73], ["M9", 185.784, 26.73], ["M9", 185.784, 32.73], ["M9", 185.784, 47.73], ["M9", 185.784, 53.73], ["M9", 185.784, 59.73], ["M9", 185.784, 74.73], ["M9", 185.784, 80.73], ["M9", 185.784, 86.73], ["M9", 185.784, 101.73], ["M9", 185.784, 107.73], ["M9", 185.784, 113.73], ["M9", 185.784, 128.73], ["M9", 185.784, 134.73], ["M9", 185.784, 140.73], ["M9", 185.784, 155.73], ["M9", 185.784, 161.73], ["M9", 185.784, 167.73], ["M9", 185.784, 182.73], ["M9", 185.784, 188.73], ["M9", 185.784, 194.73], ["M9", 185.784, 209.73], ["M9", 185.784, 215.73], ["M9", 185.784, 221.73], ["M9", 185.784, 236.73], ["M9", 185.784, 242.73], ["M9", 185.784, 248.73], ["M9", 185.784, 263.73], ["M9", 185.784, 269.73], ["M9", 185.784, 275.73], ["M9", 185.784, 290.73], ["M9", 185.784, 296.73], ["M9", 185.784, 302.73], ["M9", 185.784, 317.73], ["M9", 185.784, 323.73], ["M9", 185.784, 329.73], ["M9", 185.784, 344.73], ["M9", 185.784, 350.73], ["M9", 185.784, 356.73], ["M9", 185.784, 371.73], ["M9", 185.784, 377.73], ["M9", 185.784, 383.73], ["M9", 185.784, 398.73], ["M9", 185.784, 404.73], ["M9", 185.784, 410.73], ["M9", 185.784, 425.73], ["M9", 185.784, 431.73], ["M9", 185.784, 437.73], ["M9", 185.784, 452.73], ["M9", 185.784, 458.73], ["M9", 185.784, 464.73], ["M9", 185.784, 479.73], ["M9", 185.784, 485.73], ["M9", 185.784, 491.73]]
sources.VSS = [["M9", 30.984, 128.639], ["M9", 30.984, 253.919], ["M9", 30.984, 256.23], ["M9", 30.984, 259.351], ["M9", 30.984, 384.631], ["M9", 30.984, 504.479], ["M9", 30.984, 505.23], ["M9", 31.784, 34.23], ["M9", 31.784, 40.23], ["M9", 31.784, 46.23], ["M9", 31.784, 61.23], ["M9", 31.784, 67.23], ["M9", 31.784, 73.23], ["M9", 31.784, 88.23], ["M9", 31.784, 94.23], ["M9", 31.784, 100.23], ["M9", 31.784, 115.23], ["M9", 31.784, 121.23], ["M9", 31.784, 127.23], ["M9", 31.784, 142.23], ["M9", 31.784, 148.23], ["M9", 31.784, 154.23], ["M9", 31.784, 169.23], ["M9", 31.784, 175.23], ["M9", 31.784, 181.23], ["M9", 31.784, 196.23], ["M9", 31.784, 202.23], ["M9", 31.784, 208.23], ["M9", 31.784, 223.23], ["M9", 31.784, 229.23], ["M9", 31.784, 235.23], ["M9", 31.784, 250.23], ["M9", 31.784, 256.23], ["M9", 31.784, 262.23], ["M9", 31.784, 277.23], ["M9", 31.784, 283.23], ["M9", 31.784, 289.23], ["M9", 31.784, 304.23], ["M9", 31.784, 310.23], ["M9", 31.784, 316.23], ["M9", 31.784, 331.23], ["M9", 31.784, 337.23], ["M9", 31.784, 343.23], ["M9", 31.784, 358.23], ["M9", 31.784, 364.23], ["M9", 31.784, 370.23], ["M9", 31.784, 385.23], ["M9", 31.784, 391.23], ["M9", 31.784, 397.23], ["M9", 31.784, 412.23], ["M9", 31.784, 418.23], ["M9", 31.784, 424.23], ["M9", 31.784, 439.23], ["M9", 31.784, 445.23], ["M9", 31.784, 451.23], ["M9", 31.784, 466.23], ["M9", 31.784, 472.23], ["M9", 31.784, 478.23], ["M9", 31.784, 493.23], ["M9", 31.784, 499.23], ["M9", 31.784, 505.23], ["M9", 52.584, 128.639], ["M9", 52.584, 253.919], ["M9", 52.584, 256.23], ["M9", 52.584, 259.351], ["M9", 52.584, 384.631], ["M9", 52.584, 504.479], ["M9", 52.584, 505.23], ["M9", 53.384, 34.23], ["M9", 53.384, 40.23], ["M9", 53.384, 46.23], ["M9", 53.384, 61.23], ["M9", 53.384, 67.23], ["M9", 53.384, 73.23], ["M9", 53.384, 88.23], ["M9", 53.384, 94.23], ["M9", 53.384, 100.23], ["M9", 53.384, 115.23], ["M9", 53.384, 121.23], ["M9", 53.384, 127.23], ["M9", 53.384, 142.23], ["M9", 53.384, 148.23], ["M9", 53.384, 154.23], ["M9", 53.384, 169.23], ["M9", 53.384, 175.23], ["M9", 53.384, 181.23], ["M9", 53.384, 196.23], ["M9", 53.384, 202.23], ["M9", 53.384, 208.23], ["M9", 53.384, 223.23], ["M9", 53.384, 229.23], ["M9", 53.384, 235.23], ["M9", 53.384, 250.23], ["M9", 53.384, 256.23], ["M9", 53.384, 262.23], ["M9", 53.384, 277.23], ["M9", 53.384, 283.23], ["M9", 53.384, 289.23], ["M9", 53.384, 304.23], ["M9", 53.384, 310.23], ["M9", 53.384, 316.23], ["M9", 53.384, 331.23], ["M9", 53.384, 337.23], ["M9", 53.384, 343.23], ["M9", 53.384, 358.23], ["M9", 53.384, 364.23], ["M9", 53.384, 370.23], ["M9", 53.384, 385.23], ["M9", 53.384, 391.23], ["M9", 53.384, 397.23], ["M9", 53.384, 412.23], ["M9", 53.384, 418.23], ["M9", 53.384, 424.23], ["M9", 53.384, 439.23], ["M9", 53.384, 445.23], ["M9", 53.384, 451.23], ["M9", 53.384, 466.23], ["M9", 53.384, 472.23], ["M9", 53.384, 478.23], ["M9", 53.384, 493.23], ["M9", 53.384, 499.23], ["M9", 53.384, 505.23], ["M9", 63.384, 128.639], ["M9", 63.384, 253.919], ["M9", 63.384, 256.23], ["M9", 63.384, 259.351], ["M9", 63.384, 384.631], ["M9", 63.384, 504.479], ["M9", 63.384, 505.23], ["M9", 64.184, 34.23], ["M9", 64.184, 40.23], ["M9", 64.184, 46.23], ["M9", 64.184, 61.23], ["M9", 64.184, 67.23], ["M9", 64.184, 73.23], ["M9", 64.184, 88.23], ["M9", 64.184, 94.23], ["M9", 64.184, 100.23], ["M9", 64.184, 115.23], ["M9", 64.184, 121.23], ["M9", 64.184, 127.23], ["M9", 64.184, 142.23], ["M9", 64.184, 148.23], ["M9", 64.184, 154.23], ["M9", 64.184, 169.23], ["M9", 64.184, 175.23], ["M9", 64.184, 181.23], ["M9", 64.184, 196.23], ["M9", 64.184, 202.23], ["M9", 64.184, 208.23], ["M9", 64.184, 223.23], ["M9", 64.184, 229.23], ["M9", 64.184, 235.23], ["M9", 64.184, 250.23], ["M9", 64.184, 256.23], ["M9", 64.184, 262.23], ["M9", 64.184, 277.23], ["M9", 64.184, 283.23], ["M9", 64.184, 289.23], ["M9", 64.184, 304.23], ["M9", 64.184, 310.23], ["M9", 64.184, 316.23], ["M9", 64.184, 331.23], ["M9", 64.184, 337.23], ["M9", 64.184, 343.23], ["M9", 64.184, 358.23], ["M9", 64.184, 364.23], ["M9", 64.184, 370.23], ["M9", 64.184, 385.23], ["M9", 64.184, 391.23], ["M9", 64.184, 397.23], ["M9", 64.184, 412.23], ["M9", 64.184, 418.23], ["M9", 64.184, 424.23], ["M9", 64.184, 439.23], ["M9", 64.184, 445.23], ["M9", 64.184, 451.23], ["M9", 64.184, 466.23], ["M9", 64.184, 472.23], ["M9", 64.184, 478.23], ["M9", 64.184, 493.23], ["M9", 64.184, 499.23], ["M9", 64.184, 505.23], ["M9", 84.984, 128.639], ["M9", 84.984, 253.919], ["M9", 84.984, 256.23], ["M9", 84.984, 259.351], ["M9", 84.984, 384.631], ["M9", 84.984, 504.479], ["M9", 84.984, 505.23], ["M9", 85.784, 34.23], ["M9", 85.784, 40.23], ["M9", 85.784, 46.23], ["M9", 85.784, 61.23], ["M9", 85.784, 67.23], ["M9", 85.784, 73.23], ["M9", 85.784, 88.23], ["M9", 85.784, 94.23], ["M9", 85.784, 100.23], ["M9", 85.784, 115.23], ["M9", 85.784, 121.23], ["M9", 85.784, 127.23], ["M9", 85.784, 142.23], ["M9", 85.784, 148.23], ["M9", 85.784, 154.23], ["M9", 85.784, 169.23], ["M9", 85.784, 175.23], ["M9", 85.784, 181.23], ["M9", 85.784, 196.23], ["M9", 85.784, 202.23], ["M9", 85.784, 208.23], ["M9", 85.784, 223.23], ["M9", 85.784, 229.23], ["M9", 85.784, 235.23], ["M9", 85.784, 250.23], ["M9", 85.784, 256.23], ["M9", 85.784, 262.23], ["M9", 85.784, 277.23], ["M9", 85.784, 283.23], ["M9", 85.784, 289.23], ["M9", 85.784, 304.23], ["M9", 85.784, 310.23], ["M9", 85.784, 316.23], ["M9", 85.784, 331.23], ["M9", 85.784, 337.23], ["M9", 85.784, 343.23], ["M9", 85.784, 358.23], ["M9", 85.784, 364.23], ["M9", 85.784, 370.23], ["M9", 85.784, 385.23], ["M9", 85.784, 391.23], ["M9", 85.784, 397.23], ["M9", 85.784, 412.23], ["M9", 85.784, 418.23], ["M9", 85.784, 424.23], ["M9", 85.784, 439.23], ["M9", 85.784, 445.23], ["M9", 85.784, 451.23], ["M9", 85.784, 466.23], ["M9", 85.784, 472.23], ["M9", 85.784, 478.23], ["M9", 85.784, 493.23], ["M9", 85.784, 499.23], ["M9", 85.784, 505.23], ["M9", 106.584, 128.639], ["M9", 106.584, 253.919], ["M9", 106.584, 256.23], ["M9", 106.584, 259.351], ["M9", 106.584, 384.631], ["M9", 106.584, 504.479], ["M9", 106.584, 505.23], ["M9", 107.384, 34.23], ["M9", 107.384, 40.23], ["M9", 107.384, 46.23], ["M9", 107.384, 61.23], ["M9", 107.384, 67.23], ["M9", 107.384, 73.23], ["M9", 107.384, 88.23], ["M9", 107.384, 94.23], ["M9", 107.384, 100.23], ["M9", 107.384, 115.23], ["M9", 107.384, 121.23], ["M9", 107.384, 127.23], ["M9", 107.384, 142.23], ["M9", 107.384, 148.23], ["M9", 107.384, 154.23], ["M9", 107.384, 169.23], ["M9", 107.384, 175.23], ["M9", 107.384, 181.23], ["M9", 107.384, 196.23], ["M9", 107.384, 202.23], ["M9", 107.384, 208.23], ["M9", 107.384, 223.23], ["M9", 107.384, 229.23], ["M9", 107.384, 235.23], ["M9", 107.384, 250.23], ["M9", 107.384, 256.23], ["M9", 107.384, 262.23], ["M9", 107.384, 277.23], ["M9", 107.384, 283.23], ["M9", 107.384, 289.23], ["M9", 107.384, 304.23], ["M9", 107.384, 310.23], ["M9", 107.384, 316.23], ["M9", 107.384, 331.23], ["M9", 107.384, 337.23], ["M9", 107.384, 343.23], ["M9", 107.384, 358.23], ["M9", 107.384, 364.23], ["M9", 107.384, 370.23], ["M9", 107.384, 385.23], ["M9", 107.384, 391.23], ["M9", 107.384, 397.23], ["M9", 107.384, 412.23], ["M9", 107.384, 418.23], ["M9", 107.384, 424.23], ["M9", 107.384, 439.23], ["M9", 107.384, 445.23], ["M9", 107.384, 451.23], ["M9", 107.384, 466.23], ["M9", 107.384, 472.23], ["M9", 107.384, 478.23], ["M9", 107.384, 493.23], ["M9", 107.384, 499.23], ["M9", 107.384, 505.23], ["M9", 117.384, 128.639], ["M9", 117.384, 253.919], ["M9", 117.384, 256.23], ["M9", 117.384, 259.351], ["M9", 117.384, 384.631], ["M9", 117.384, 504.479], ["M9", 117.384, 505.23], ["M9", 118.184, 34.23], ["M9", 118.184, 40.23], ["M9", 118.184, 46.23], ["M9", 118.184, 61.23], ["M9", 118.184, 67.23], ["M9", 118.184, 73.23], ["M9", 118.184, 88.23], ["M9", 118.184, 94.23], ["M9", 118.184, 100.23], ["M9", 118.184, 115.23], ["M9", 118.184, 121.23], ["M9", 118.184, 127.23], ["M9", 118.184, 142.23], ["M9", 118.184, 148.23], ["M9", 118.184, 154.23], ["M9", 118.184, 169.23], ["M9", 118.184, 175.23], ["M9", 118.184, 181.23], ["M9", 118.184, 196.23], ["M9", 118.184, 202.23], ["M9", 118.184, 208.23], ["M9", 118.184, 223.23], ["M9", 118.184, 229.23], ["M9", 118.184, 235.23], ["M9", 118.184, 250.23], ["M9", 118.184, 256.23], ["M9", 118.184, 262.23], ["M9", 118.184, 277.23], ["M9", 118.184, 283.23], ["M9", 118.184, 289.23], ["M9", 118.184, 304.23], ["M9", 118.184, 310.23], ["M9", 118.184, 316.23], ["M9", 118.184, 331.23], ["M9", 118.184, 337.23], ["M9", 118.184, 343.23], ["M9", 118.184, 358.23], ["M9", 118.184, 364.23], ["M9", 118.184, 370.23], ["M9", 118.184, 385.23], ["M9", 118.184, 391.23], ["M9", 118.184, 397.23], ["M9", 118.184, 412.23], ["M9", 118.184, 418.23], ["M9", 118.184, 424.23], ["M9", 118.184, 439.23], ["M9", 118.184, 445.23], ["M9", 118.184, 451.23], ["M9", 118.184, 466.23], ["M9", 118.184, 472.23], ["M9", 118.184, 478.23], ["M9", 118.184, 493.23], ["M9", 118.184, 499.23], ["M9", 118.184, 505.23], ["M9", 138.984, 128.639], ["M9", 138.984, 253.919], ["M9", 138.984, 256.23], ["M9", 138.984, 259.351], ["M9", 138.984, 384.631], ["M9", 138.984, 504.479], ["M9", 138.984, 505.23], ["M9", 139.784, 34.23], ["M9", 139.784, 40.23], ["M9", 139.784, 46.23], ["M9", 139.784, 61.23], ["M9", 139.784, 67.23], ["M9", 139.784, 73.23], ["M9", 139.784, 88.23], ["M9", 139.784, 94.23], ["M9", 139.784, 100.23], ["M9", 139.784, 115.23], ["M9", 139.784, 121.23], ["M9", 139.784, 127.23], ["M9", 139.784, 142.23], ["M9", 139.784, 148.23], ["M9", 139.784, 154.23], ["M9", 139.784, 169.23], ["M9", 139.784, 175.23], ["M9", 139.784, 181.23], ["M9", 139.784, 196.23], ["M9", 139.784, 202.23], ["M9", 139.784, 208.23], ["M9", 139.784, 223.23], ["M9", 139.784, 229.23], ["M9", 139.784, 235.23], ["M9", 139.784, 250.23], ["M9", 139.784, 256.23], ["M9", 139.784, 262.23], ["M9", 139.784, 277.23], ["M9", 139.784, 283.23], ["M9", 139.784, 289.23], ["M9", 139.784, 304.23], ["M9", 139.784, 310.23], ["M9", 139.784, 316.23], ["M9", 139.784, 331.23], ["M9", 139.784, 337.23], ["M9", 139.784, 343.23], ["M9", 139.784, 358.23], ["M9", 139.784, 364.23], ["M9", 139.784, 370.23], ["M9", 139.784, 385.23], ["M9", 139.784, 391.23], ["M9", 139.784, 397.23], ["M9", 139.784, 412.23], ["M9", 139.784, 418.23], ["M9", 139.784, 424.23], ["M9", 139.784, 439.23], ["M9", 139.784, 445.23], ["M9", 139.784, 451.23], ["M9", 139.784, 466.23], ["M9", 139.784, 472.23], ["M9", 139.784, 478.23], ["M9", 139.784, 493.23], ["M9", 139.784, 499.23], ["M9", 139.784, 505.23], ["M9", 160.584, 128.639], ["M9", 160.584, 253.919], ["M9", 160.584, 256.23], ["M9", 160.584, 259.351], ["M9", 160.584, 384.631], ["M9", 160.584, 504.479], ["M9", 160.584, 505.23], ["M9", 161.384, 34.23], ["M9", 161.384, 40.23], ["M9", 161.384, 46.23], ["M9", 161.384, 61.23], ["M9", 161.384, 67.23], ["M9", 161.384, 73.23], ["M9", 161.384, 88.23], ["M9", 161.384, 94.23], ["M9", 161.384, 100.23], ["M9", 161.384, 115.23], ["M9", 161.384, 121.23], ["M9", 161.384, 127.23], ["M9", 161.384, 142.23], ["M9", 161.384, 148.23], ["M9", 161.384, 154.23], ["M9", 161.384, 169.23], ["M9", 161.384, 175.23], ["M9", 161.384, 181.23], ["M9", 161.384, 196.23], ["M9", 161.384, 202.23], ["M9", 161.384, 208.23], ["M9", 161.384, 223.23], ["M9", 161.384, 229.23], ["M9", 161.384, 235.23], ["M9", 161.384, 250.23], ["M9", 161.384, 256.23], ["M9", 161.384, 262.23], ["M9", 161.384, 277.23], ["M9", 161.384, 283.23], ["M9", 161.384, 289.23], ["M9", 161.384, 304.23], ["M9", 161.384, 310.23], ["M9", 161.384, 316.23], ["M9", 161.384, 331.23], ["M9", 161.384, 337.23], ["M9", 161.384, 343.23], ["M9", 161.384, 358.23], ["M9", 161.384, 364.23], ["M9", 161.384, 370.23], ["M9", 161.384, 385.23], ["M9", 161.384, 391.23], ["M9", 161.384, 397.23], ["M9", 161.384, 412.23], ["M9", 161.384, 418.23], ["M9", 161.384, 424.23], ["M9", 161.384, 439.23], ["M9", 161.384, 445.23], ["M9", 161.384, 451.23], ["M9", 161.384, 466.23], ["M9", 161.384, 472.23], ["M9", 161.384, 478.23], ["M9", 161.384, 493.23], ["M9", 161.384, 499.23], ["M9", 161.384, 505.23], ["M9", 171.384, 128.639], ["M9", 171.384, 253.919], ["M9", 171.384, 256.23], ["M9", 171.384, 259.351], ["M9", 171.384, 384.631], ["M9", 171.384, 504.479], ["M9", 171.384, 505.23], ["M9", 172.184, 34.23], ["M9", 172.184, 40.23], ["M9", 172.184, 46.23], ["M9", 172.184, 61.23], ["M9", 172.184, 67.23], ["M9", 172.184, 73.23], ["M9", 172.184, 88.23], ["M9", 172.184, 94.23], ["M9", 172.184, 100.23], ["M9", 172.184, 115.23], ["M9", 172.184, 121.23], ["M9", 172.184, 127.23], ["M9", 172.184, 142.23], ["M9", 172.184, 148.23], ["M9", 172.184, 154.23], ["M9", 172.184, 169.23], ["M9", 172.184, 175.23], ["M9", 172.184, 181.23], ["M9", 172.184, 196.23], ["M9", 172.184, 202.23], ["M9", 172.184, 208.23], ["M9", 172.184, 223.23], ["M9", 172.184, 229.23], ["M9", 172.184, 235.23], ["M9", 172.184, 250.23], ["M9", 172.184, 256.23], ["M9", 172.184, 262.23], ["M9", 172.184, 277.23], ["M9", 172.184, 283.23], ["M9", 172.184, 289.23], ["M9", 172.184, 304.23], ["M9", 172.184, 310.23], ["M9", 172.184, 316.23], ["M9", 172.184, 331.23], ["M9", 172.184, 337.23], ["M9", 172.184, 343.23], ["M9", 172.184, 358.23], ["M9", 172.184, 364.23], ["M9", 172.184, 370.23], ["M9", 172.184, 385.23], ["M9", 172.184, 391.23], ["M9", 172.184, 397.23], ["M9", 172.184, 412.23], ["M9", 172.184, 418.23], ["M9", 172.184, 424.23], ["M9", 172.184, 439.23], ["M9", 172.184, 445.23], ["M9", 172.184, 451.23], ["M9", 172.184, 466.23], ["M9", 172.184, 472.23], ["M9", 172.184, 478.23], ["M9", 172.184, 493.23], ["M9", 172.184, 499.23], ["M9", 172.184, 505.23], ["M9", 192.984, 34.23], ["M9", 192.984, 40.23], ["M9", 192.984, 46.23], ["M9", 192.984, 61.23], ["M9", 192.984, 67.23], ["M9", 192.984, 73.23], ["M9", 192.984, 88.23], ["M9", 192.984, 94.23], ["M9", 192.984, 100.23], ["M9", 192.984, 115.23], ["M9", 192.984, 121.23], ["M9", 192.984, 127.23], ["M9", 192.984, 142.23], ["M9", 192.984, 148.23], ["M9", 192.984, 154.23], ["M9", 192.984, 169.23], ["M9", 192.984, 175.23], ["M9", 192.984, 181.23], ["M9", 192.984, 196.23], ["M9", 192.984, 202.23], ["M9", 192.984, 208.23], ["M9", 192.984, 223.23], ["M9", 192.984, 229.23], ["M9", 192.984, 235.23], ["M9", 192.984, 250.23], ["M9", 192.984, 256.23], ["M9", 192.984, 262.23], ["M9", 192.984, 277.23], ["M9", 192.984, 283.23], ["M9", 192.984, 289.23], ["M9", 192.984, 304.23], ["M9", 192.984, 310.23], ["M9", 192.984, 316.23], ["M9", 192.984, 331.23], ["M9", 192.984, 337.23], ["M9", 192.984, 343.23], ["M9", 192.984, 358.23], ["M9", 192.984, 364.23], ["M9", 192.984, 370.23], ["M9", 192.984, 385.23], ["M9", 192.984, 391.23], ["M9", 192.984, 397.23], ["M9", 192.984, 412.23], ["M9", 192.984, 418.23], ["M9", 192.984, 424.23], ["M9", 192.984, 439.23], ["M9", 192.984, 445.23], ["M9", 192.984, 451.23], ["M9", 192.984, 466.23], ["M9", 192.984, 472.23], ["M9", 192.984, 478.23], ["M9", 192.984, 493.23], ["M9", 192.984, 499.23], ["M9", 192.984, 505.23]]
