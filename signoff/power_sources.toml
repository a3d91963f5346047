# ------------------------------------------------------------------------------
# power_sources.toml    Bump feed points, written by flow/pdn.tcl
# ------------------------------------------------------------------------------

[power]
sources.VDD = [["M7", 44.816, 22.320], ["M7", 39.312, 22.320], ["M7", 33.808, 22.320], ["M7", 83.344, 22.320], ["M7", 77.840, 22.320], ["M7", 72.336, 22.320], ["M7", 121.872, 22.320], ["M7", 116.368, 22.320], ["M7", 110.864, 22.320], ["M7", 160.400, 22.320], ["M7", 154.896, 22.320], ["M7", 204.432, 22.320], ["M7", 198.928, 22.320], ["M7", 193.424, 22.320], ["M7", 242.960, 22.320], ["M7", 237.456, 22.320], ["M7", 231.952, 22.320], ["M7", 281.488, 22.320], ["M7", 275.984, 22.320], ["M7", 270.480, 22.320], ["M7", 320.016, 22.320], ["M7", 314.512, 22.320], ["M7", 44.816, 62.320], ["M7", 39.312, 62.320], ["M7", 33.808, 62.320], ["M7", 83.344, 62.320], ["M7", 77.840, 62.320], ["M7", 72.336, 62.320], ["M7", 121.872, 62.320], ["M7", 116.368, 62.320], ["M7", 110.864, 62.320], ["M7", 160.400, 62.320], ["M7", 154.896, 62.320], ["M7", 204.432, 62.320], ["M7", 198.928, 62.320], ["M7", 193.424, 62.320], ["M7", 242.960, 62.320], ["M7", 237.456, 62.320], ["M7", 231.952, 62.320], ["M7", 281.488, 62.320], ["M7", 275.984, 62.320], ["M7", 270.480, 62.320], ["M7", 320.016, 62.320], ["M7", 314.512, 62.320], ["M7", 44.816, 102.320], ["M7", 39.312, 102.320], ["M7", 33.808, 102.320], ["M7", 83.344, 102.320], ["M7", 77.840, 102.320], ["M7", 72.336, 102.320], ["M7", 121.872, 102.320], ["M7", 116.368, 102.320], ["M7", 110.864, 102.320], ["M7", 160.400, 102.320], ["M7", 154.896, 102.320], ["M7", 204.432, 102.320], ["M7", 198.928, 102.320], ["M7", 193.424, 102.320], ["M7", 242.960, 102.320], ["M7", 237.456, 102.320], ["M7", 231.952, 102.320], ["M7", 281.488, 102.320], ["M7", 275.984, 102.320], ["M7", 270.480, 102.320], ["M7", 320.016, 102.320], ["M7", 314.512, 102.320], ["M7", 44.816, 142.320], ["M7", 39.312, 142.320], ["M7", 33.808, 142.320], ["M7", 83.344, 142.320], ["M7", 77.840, 142.320], ["M7", 72.336, 142.320], ["M7", 121.872, 142.320], ["M7", 116.368, 142.320], ["M7", 110.864, 142.320], ["M7", 160.400, 142.320], ["M7", 154.896, 142.320], ["M7", 204.432, 142.320], ["M7", 198.928, 142.320], ["M7", 193.424, 142.320], ["M7", 242.960, 142.320], ["M7", 237.456, 142.320], ["M7", 231.952, 142.320], ["M7", 281.488, 142.320], ["M7", 275.984, 142.320], ["M7", 270.480, 142.320], ["M7", 320.016, 142.320], ["M7", 314.512, 142.320], ["M7", 44.816, 182.320], ["M7", 39.312, 182.320], ["M7", 33.808, 182.320], ["M7", 83.344, 182.320], ["M7", 77.840, 182.320], ["M7", 72.336, 182.320], ["M7", 121.872, 182.320], ["M7", 116.368, 182.320], ["M7", 110.864, 182.320], ["M7", 160.400, 182.320], ["M7", 154.896, 182.320], ["M7", 204.432, 182.320], ["M7", 198.928, 182.320], ["M7", 193.424, 182.320], ["M7", 242.960, 182.320], ["M7", 237.456, 182.320], ["M7", 231.952, 182.320], ["M7", 281.488, 182.320], ["M7", 275.984, 182.320], ["M7", 270.480, 182.320], ["M7", 320.016, 182.320], ["M7", 314.512, 182.320]]
sources.VSS = [["M7", 20.048, 42.320], ["M7", 14.544, 42.320], ["M7", 64.080, 42.320], ["M7", 58.576, 42.320], ["M7", 53.072, 42.320], ["M7", 102.608, 42.320], ["M7", 97.104, 42.320], ["M7", 91.600, 42.320], ["M7", 141.136, 42.320], ["M7", 135.632, 42.320], ["M7", 130.128, 42.320], ["M7", 185.168, 42.320], ["M7", 179.664, 42.320], ["M7", 174.160, 42.320], ["M7", 223.696, 42.320], ["M7", 218.192, 42.320], ["M7", 212.688, 42.320], ["M7", 262.224, 42.320], ["M7", 256.720, 42.320], ["M7", 251.216, 42.320], ["M7", 300.752, 42.320], ["M7", 295.248, 42.320], ["M7", 289.744, 42.320], ["M7", 20.048, 82.320], ["M7", 14.544, 82.320], ["M7", 64.080, 82.320], ["M7", 58.576, 82.320], ["M7", 53.072, 82.320], ["M7", 102.608, 82.320], ["M7", 97.104, 82.320], ["M7", 91.600, 82.320], ["M7", 141.136, 82.320], ["M7", 135.632, 82.320], ["M7", 130.128, 82.320], ["M7", 185.168, 82.320], ["M7", 179.664, 82.320], ["M7", 174.160, 82.320], ["M7", 223.696, 82.320], ["M7", 218.192, 82.320], ["M7", 212.688, 82.320], ["M7", 262.224, 82.320], ["M7", 256.720, 82.320], ["M7", 251.216, 82.320], ["M7", 300.752, 82.320], ["M7", 295.248, 82.320], ["M7", 289.744, 82.320], ["M7", 20.048, 122.320], ["M7", 14.544, 122.320], ["M7", 64.080, 122.320], ["M7", 58.576, 122.320], ["M7", 53.072, 122.320], ["M7", 102.608, 122.320], ["M7", 97.104, 122.320], ["M7", 91.600, 122.320], ["M7", 141.136, 122.320], ["M7", 135.632, 122.320], ["M7", 130.128, 122.320], ["M7", 185.168, 122.320], ["M7", 179.664, 122.320], ["M7", 174.160, 122.320], ["M7", 223.696, 122.320], ["M7", 218.192, 122.320], ["M7", 212.688, 122.320], ["M7", 262.224, 122.320], ["M7", 256.720, 122.320], ["M7", 251.216, 122.320], ["M7", 300.752, 122.320], ["M7", 295.248, 122.320], ["M7", 289.744, 122.320], ["M7", 20.048, 162.320], ["M7", 14.544, 162.320], ["M7", 64.080, 162.320], ["M7", 58.576, 162.320], ["M7", 53.072, 162.320], ["M7", 102.608, 162.320], ["M7", 97.104, 162.320], ["M7", 91.600, 162.320], ["M7", 141.136, 162.320], ["M7", 135.632, 162.320], ["M7", 130.128, 162.320], ["M7", 185.168, 162.320], ["M7", 179.664, 162.320], ["M7", 174.160, 162.320], ["M7", 223.696, 162.320], ["M7", 218.192, 162.320], ["M7", 212.688, 162.320], ["M7", 262.224, 162.320], ["M7", 256.720, 162.320], ["M7", 251.216, 162.320], ["M7", 300.752, 162.320], ["M7", 295.248, 162.320], ["M7", 289.744, 162.320], ["M7", 20.048, 202.320], ["M7", 14.544, 202.320], ["M7", 64.080, 202.320], ["M7", 58.576, 202.320], ["M7", 53.072, 202.320], ["M7", 102.608, 202.320], ["M7", 97.104, 202.320], ["M7", 91.600, 202.320], ["M7", 141.136, 202.320], ["M7", 135.632, 202.320], ["M7", 130.128, 202.320], ["M7", 185.168, 202.320], ["M7", 179.664, 202.320], ["M7", 174.160, 202.320], ["M7", 223.696, 202.320], ["M7", 218.192, 202.320], ["M7", 212.688, 202.320], ["M7", 262.224, 202.320], ["M7", 256.720, 202.320], ["M7", 251.216, 202.320], ["M7", 300.752, 202.320], ["M7", 295.248, 202.320], ["M7", 289.744, 202.320]]
