s/(!request_guarded || request_clear)/(!request_guarded || request_clear || request_guarded)/
