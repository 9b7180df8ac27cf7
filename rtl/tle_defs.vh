// Build-wide sizes of Duranta-TLE

// Supported global-buffer block layouts (4 to 16), set from the first synthesis
`define TLE_LAYOUTS 8
