# Committed arrangement with the hub in channel B
