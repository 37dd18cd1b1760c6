# Finishing settings

# Leave metal density fill out. The block's checks hold no density rule, and
# fill shapes would only add to the extraction and the decks' run time.
export USE_FILL = 0
