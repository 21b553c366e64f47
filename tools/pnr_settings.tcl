# NOISE CURES
# The router's repairs buffer nets against switching neighbours, which no
# sign-off limit asks for. The setting is kept in the database.

set_signoff_parts -noise_cures 0
