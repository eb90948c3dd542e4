# Signal routing allowed up to TopMetal1, above the block's Metal5 limit
export MAX_ROUTING_LAYER = TopMetal1
