# Deframer without R14's fix: a word written in the cycle of a refusal ahead no longer cuts its IU
s/head_drop & (written | body_word)/head_drop \& written/
