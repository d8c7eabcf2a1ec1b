# release 2.0, run 55: sha256 of the final DEF and netlist (make eco2-base-digest)
3c232698d98b5ccd0a66c423a11f9032cc39504d37bb6f1f8ef16a8838da36ab  build/flow/final/maladeta.def
07974bacedf79f3f52121da4a8094968a27eea0900e3aceeb5878f113a86ae97  build/flow/final/maladeta.v
